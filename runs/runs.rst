Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and the fast corner for hold, in ns, from the flow's own reports
unless the row says sign-off. Area is standard-cell area without the SRAMs.
Each run's record is the file named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 8 8 8 10 8 12

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``01-first-synthesis``
     - converter
     - synthesis
     - -1.307
     - --
     - --
     - --
     - --
     - 18,327 cells
   * - ``01-first-synthesis``
     - halibut
     - synthesis
     - +0.641
     - --
     - --
     - --
     - --
     - 12,277 cells
   * - ``02-first-placement``
     - converter
     - placement
     - -1.075
     - -12.5
     - -0.158
     - 16 edges
     - --
     - 328,000
   * - ``02-first-placement``
     - halibut
     - global route
     - -0.835
     - -53.8
     - +0.016
     - 45,739
     - --
     - --
   * - ``02-first-placement``
     - converter
     - placement
     - +0.501
     - 0
     - --
     - --
     - --
     - 325,491
   * - ``04-route-both-levels``
     - converter
     - routed
     - +1.324
     - 0
     - +0.063
     - 0
     - 0 markers
     - 338,676
   * - ``04-route-both-levels``
     - halibut
     - routed
     - +2.311
     - 0
     - +0.097
     - 0
     - 0 markers
     - 445,134
   * - ``05-signoff-converter``
     - converter
     - sign-off
     - +1.170
     - 0
     - +0.053
     - --
     - 0 (DRC)
     - 338,676
   * - ``06-top-placement-and-signoff``
     - halibut
     - placement, repaired
     - +1.944
     - 0
     - --
     - --
     - --
     - --
   * - ``06-top-placement-and-signoff``
     - halibut
     - sign-off
     - +1.480
     - 0
     - +0.098
     - --
     - 16,384 (DRC)
     - 445,134
   * - ``07-signoff-both-levels``
     - converter
     - sign-off, PASS
     - +1.170
     - 0
     - +0.053
     - 0
     - 0 (DRC)
     - 338,676
   * - ``07-signoff-both-levels``
     - halibut
     - sign-off, PASS
     - +1.480
     - 0
     - +0.098
     - 0
     - 0 (DRC)
     - 445,134
   * - ``08-signoff-again-and-antennas``
     - both
     - sign-off, PASS
     - as 07
     - 0
     - as 07
     - 0
     - 0 (DRC), 0 (antenna)
     - as 07
   * - ``09-release-1.0``
     - converter
     - release sign-off, PASS
     - +1.170
     - 0
     - +0.053
     - 0
     - 0 (DRC)
     - 338,676
   * - ``09-release-1.0``
     - halibut
     - release sign-off, PASS
     - +1.480
     - 0
     - +0.098
     - 0
     - 0 (DRC)
     - 445,134
   * - ``10-release-1.1``
     - halibut
     - ECO, flow's final report
     - +2.238
     - 0
     - +0.097
     - 0
     - 0 (router)
     - 447,685
   * - ``10-release-1.1``
     - halibut
     - whole sign-off, PASS
     - +1.440
     - 0
     - +0.098
     - 0
     - 0 (DRC)
     - 447,685
   * - ``11-release-1.1-eco-form``
     - converter
     - release sign-off, PASS
     - +1.170
     - 0
     - +0.053
     - 0
     - 0 (DRC)
     - 338,676
   * - ``11-release-1.1-eco-form``
     - halibut (1.0)
     - whole sign-off, PASS
     - +1.480
     - 0
     - +0.098
     - 0
     - 0 (DRC)
     - 445,134
   * - ``11-release-1.1-eco-form``
     - halibut (1.1)
     - release sign-off, PASS
     - +1.440
     - 0
     - +0.098
     - 0
     - 0 (DRC)
     - 447,685
   * - ``12-release-2.0-word-hold``
     - converter
     - first layout (outline not held), flow report
     - +1.364
     - 0
     - +0.061
     - 0
     - 0 (router)
     - 339,474
   * - ``12-release-2.0-word-hold``
     - converter
     - whole sign-off, PASS
     - +1.193
     - 0
     - +0.063
     - 0
     - 0 (DRC)
     - 342,591
   * - ``12-release-2.0-word-hold``
     - halibut
     - whole sign-off, PASS
     - +2.742
     - 0
     - +0.092
     - 0
     - 0 (DRC)
     - 458,943
   * - ``12-release-2.0-word-hold``
     - converter
     - release sign-off of an export, PASS
     - +1.193
     - 0
     - +0.063
     - 0
     - 0 (DRC)
     - 342,591
   * - ``12-release-2.0-word-hold``
     - halibut
     - release sign-off of an export, PASS
     - +2.742
     - 0
     - +0.092
     - 0
     - 0 (DRC)
     - 458,943
   * - ``13-release-2.1-spares``
     - converter
     - first layout with spares, whole sign-off, PASS but for the record
     - +1.212
     - 0
     - +0.049
     - 0
     - 0 (DRC)
     - 349,180
   * - ``13-release-2.1-spares``
     - halibut
     - first layout with spares, whole sign-off, FAIL (port buffers)
     - +2.686
     - 0
     - +0.084
     - 0
     - 0 (DRC)
     - 454,720
   * - ``13-release-2.1-spares``
     - converter
     - whole sign-off with ``--record``, PASS
     - +1.292
     - 0
     - +0.073
     - 0
     - 0 (DRC)
     - 351,877
   * - ``13-release-2.1-spares``
     - halibut
     - whole sign-off with ``--record``, PASS
     - +1.914
     - 0
     - +0.099
     - 0
     - 0 (DRC)
     - 461,623
   * - ``13-release-2.1-spares``
     - converter
     - release sign-off of an export, PASS
     - +1.292
     - 0
     - +0.073
     - 0
     - 0 (DRC)
     - 351,877
   * - ``13-release-2.1-spares``
     - halibut
     - release sign-off of an export, PASS
     - +1.914
     - 0
     - +0.099
     - 0
     - 0 (DRC)
     - 461,623
   * - ``13-release-2.1-spares``
     - halibut
     - DRC with the kit's extra rules (862), PASS
     - --
     - --
     - --
     - --
     - 0 (DRC)
     - 461,623
   * - ``14-release-2.2-gated-spares``
     - converter
     - first layout with gated spares, ``GATE`` tied low, whole sign-off, FAIL (constrained)
     - +1.320
     - 0
     - +0.082
     - 0
     - 0 (DRC)
     - 355,150
   * - ``14-release-2.2-gated-spares``
     - halibut
     - first layout with gated spares, ``GATE`` tied low, whole sign-off, FAIL (constrained, levels)
     - +2.089
     - 0
     - +0.102
     - 0
     - 0 (DRC)
     - 467,960
   * - ``14-release-2.2-gated-spares``
     - converter
     - whole sign-off with ``--record``, PASS
     - +1.272
     - 0
     - +0.063
     - 0
     - 0 (DRC)
     - 353,469
   * - ``14-release-2.2-gated-spares``
     - halibut
     - whole sign-off with ``--record``, PASS
     - +2.474
     - 0
     - +0.092
     - 0
     - 0 (DRC)
     - 469,489
   * - ``14-release-2.2-gated-spares``
     - converter
     - release sign-off of an export, PASS
     - +1.272
     - 0
     - +0.063
     - 0
     - 0 (DRC)
     - 353,469
   * - ``14-release-2.2-gated-spares``
     - halibut
     - release sign-off of an export, PASS
     - +2.474
     - 0
     - +0.092
     - 0
     - 0 (DRC)
     - 469,489
   * - ``14-release-2.2-gated-spares``
     - halibut
     - DRC with the kit's extra rules (862), PASS
     - --
     - --
     - --
     - --
     - 0 (DRC)
     - 469,489
   * - ``15-release-2.3-metal-eco``
     - converter
     - whole sign-off, PASS (release 2.2's files)
     - +1.272
     - 0
     - +0.063
     - 0
     - 0 (DRC)
     - 353,469
   * - ``15-release-2.3-metal-eco``
     - halibut
     - whole sign-off of release 2.2's top, PASS
     - +2.474
     - 0
     - +0.092
     - 0
     - 0 (DRC)
     - 469,489
   * - ``15-release-2.3-metal-eco``
     - halibut_2_3
     - metal-only change routed (46 nets), whole sign-off, PASS
     - +2.474
     - 0
     - +0.092
     - 0
     - 0 (DRC)
     - 469,489
   * - ``15-release-2.3-metal-eco``
     - halibut_2_3
     - DRC with the kit's extra rules, PASS
     - --
     - --
     - --
     - --
     - 0 (DRC)
     - 469,489
   * - ``16-release-3.0-two-grades``
     - converter
     - first placement at 8 ns, repaired copy, ideal clocks
     - -0.642
     - --
     - --
     - --
     - --
     - 341,829
   * - ``16-release-3.0-two-grades``
     - converter
     - routed at 8 ns, whole sign-off at 10 and 8 ns, PASS
     - +1.221, +0.223
     - 0
     - +0.077
     - 0
     - 0 (DRC)
     - 354,915
   * - ``16-release-3.0-two-grades``
     - halibut
     - routed at 8 ns, whole sign-off at 10 and 8 ns, PASS
     - +2.597, +0.597
     - 0
     - +0.119
     - 0
     - 0 (DRC)
     - 472,149
   * - ``16-release-3.0-two-grades``
     - halibut
     - DRC with the kit's extra rules, PASS
     - --
     - --
     - --
     - --
     - 0 (DRC)
     - 472,149
   * - ``17-release-3.0-repairs``
     - converter
     - run 16's layout, whole sign-off at 10 and 8 ns, PASS
     - +1.221, +0.223
     - 0
     - +0.077
     - 0
     - 0 (DRC)
     - 354,915
   * - ``17-release-3.0-repairs``
     - halibut
     - routed at 8 ns after the repairs, whole sign-off at 10 and 8 ns, PASS
     - +0.684 (shift), +1.847, +0.770
     - 0
     - +0.110
     - 0
     - 0 (DRC)
     - 472,722
   * - ``17-release-3.0-repairs``
     - halibut
     - DRC with the kit's extra rules, PASS
     - --
     - --
     - --
     - --
     - 0 (DRC)
     - 472,722
   * - ``18-quad-bank-write``
     - halibut
     - RTL simulation, issue to bank write 18 edges, accept to bank write 237 at most
     - --
     - --
     - --
     - --
     - --
     - --
