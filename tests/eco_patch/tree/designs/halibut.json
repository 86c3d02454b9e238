{
  "top": "unit",
  "files": ["rtl/unit.sv"],
  "bench": {"top": "unit_tb", "files": ["tb/unit_tb.sv"]},
  "spec": "doc/spec.rst"
}
