08: make signoff again, and antennas across the partitions' edges
=================================================================

make signoff, compared with the record
--------------------------------------

Run 07 wrote its figures with ``--record``, so its own ``record`` check had
nothing to compare. We cloned commit 008aad2, which commits those figures,
into an empty folder and ran ``make signoff`` without flags. It took 38
minutes, and the layout again came out byte for byte the same::

    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults

Every figure lay within 2% of ``runs/signoff.csv``, and every check of our
own passed, as in run 07.

Antennas across the partitions' edges
-------------------------------------

The sign-off's antenna check reads each partition as its abstract, which
holds no gate area, and the kit's deck takes a gate as protected when a diode
joins its net anywhere in the metal stack. The top therefore places an
``sg13g2_antennanp`` beside every partition input and every gate that a
partition output drives (``flow/halibut/antennas.tcl``).

``make check-antenna`` runs a copy of the kit's antenna deck, made at run
time, that counts a diode for a layer only when the layers up to it join it
to the gate. On the top's GDS of runs 07 and 08, partitions included, it
found nothing in 15.5 minutes on one core::

    build/halibut/final.gds: 31 antenna rules, 0 markers
    check-antenna: PASS, 0 markers, none over a ratio of 220

On its generated case (100 um of Metal2 on one 0.065 um2 gate, no diode) the
same check fails with a ratio of 461.5 on Metal2 to TopMetal2.

Not run
-------

This copy of the deck runs on the top only. The partition's own GDS is
covered by the sign-off's antenna check and by the top's run, which contains
it.
