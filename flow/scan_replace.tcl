# Plain flops swapped for their scan twins

# The flow's scan_replace crashes on this kit once the power grid exists,
# and the twins have two more pins than swapMaster accepts, so each flop is
# rebuilt under its own name. SCD holds the flop's own Q until stitching.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_2 sg13g2_sdfrbpq_2
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 910 "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

set swapped 0
set inverters 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  odb::dbInst_destroy $inst

  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}__q"]
  }
  foreach pin {D CLK RESET_B Q} {
    if {[dict exists $pins $pin]} {
      [$flop findITerm $pin] connect [dict get $pins $pin]
    }
  }

  # The twins have no Q_N: an inverter stands in where it was read
  if {[dict exists $pins Q_N]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] "${name}__qn"]
    [$inverter findITerm A] connect [dict get $pins Q]
    [$inverter findITerm Y] connect [dict get $pins Q_N]
    incr inverters
  }

  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $pins Q]
  incr swapped
}

utl::info FLW 911 "$swapped flops swapped for scan flops, $inverters inverters for Q_N"

# scan_en is held by case analysis in every mode of sign-off, so its setup
# paths are left out of the layout's repair. Its hold paths into the scan
# pins are still repaired.
set_false_path -setup -from [get_ports scan_en]
