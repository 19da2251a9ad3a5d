1.5 GHz grade: release 1.1's top with the mends
===============================================

The grade's top laid out again from the frozen RTL on the slice's derated
views missed setup by 22.1 ps in sign-off (run record "1.5 GHz grade: the
record stream on the mended top"), all of it on ``rec_ready`` into the
record registers, paths that stay inside the top. Release 1.1's routed top,
whose placement holds those registers where they meet the grade's clock,
takes both mends of the match FIFO bound and derated views and meets 666 ps.
From commit 9cf3fd7 on, the grade keeps that layout. Runs of 2026-12-25 in
main, at the thread counts that the flows pin.

The flow
--------

``grades/1500/top_layout.txt`` names the commit that released the grade
(57cefcf) and its final top DEF checksum (``9c2acf63aa94``). For a grade,
``flow/top/top.mk`` rebuilds that commit's tree from the repository's
history into ``build/grade_1500/top_layout/tree`` and runs its own make
targets there, ``slice-gds slice-views`` and then ``top-route``, with that
commit's RTL and scripts. The rebuilt slice must give this build's slice DEF
and the rebuilt top the released DEF, or the stage fails. The routed top
after the slices' input repair, before fill (``9_eco.odb``), is the database
that the current flow's functional ECO takes, followed by the late
registers, the slices' clock trim on sign-off's extraction, fill and GDS.

The check was seen to fail once: with the released checksum given as
``000000000000`` on the command line, ``make GRADE=1500 TOP_LAYOUT_DEF=000000000000
build/grade_1500/top_layout/9_eco.odb`` printed::

    top layout: slice DEF 8e55e7efa424 (this build 8e55e7efa424), top DEF 9c2acf63aa94 (released 000000000000)
    top layout: the rebuilt top differs from the released one
    make: *** [flow/top/top.mk:167: build/grade_1500/top_layout/9_eco.odb] Error 1

The grade's own placement region for the record control registers, which
the mended top of commit 9eff9e8 used, left ``flow/top/place.tcl``; the base
top, rebuilt from synthesis with that change, kept its DEF ``f5e833690df9``.

Stages
------

The commit's tree built the grade's slice to DEF ``8e55e7efa424`` and its
top to DEF ``9c2acf63aa94``, both as released in 1.1 (about 12 min for the
top). The current flow then read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - release 1.1's routed top, as the functional ECO reads it
     - +1.4
     - +10.6
     - 44,961
   * - functional ECO (2 cells added, 1 load moved, 2 removed; 0 endpoints
       differ from the RTL's netlist after the patch)
     - +2.5
     - +10.6
     - 44,964
   * - late registers (3 leaf buffers; latest port register 28.6 ps after
       the mean)
     - +6.5
     - +10.4
     - 44,967
   * - slices' clock trim on sign-off's extraction (1 buffer to SLVT, at
       ``u_slice_1``)
     - +3.2
     - +10.0
     - 44,967

Final DEF ``66f8d8cfc947``, SLVT share 25.8% on the flow.

Sign-off
--------

``make signoff-grade SIGNOFF_BARS=--release`` on commit 9cf3fd7 rebuilt
the grade's slice from its floorplan (the layout hooks had changed since
its last build) to the same DEF, then read::

    SIGNOFF PASS lrm_slice_1500: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 162 s
    PASS  frozen       5 of 5 items passed, 196 s
    PASS  drc          3 of 3 items passed, 1409 s
    SIGNOFF PASS lrm_top_1500: 31 passed; not applicable: antenna, rebuilt, faults

The top's worst setup at SS is +5.509 ps
(``u_exchange.all_location[5]`` into ``u_slice_2``, read through the
slice's derated views), hold +9.041 ps at FF in ``shift``
(``scan_in[25]`` into ``u_slice_3``) and +10.008 ps in ``func``; drop
1.621% on ``VDD`` and 1.46% on ``VSS``; port skew 29.1 ps; power 764.8 mW.
The slice's figures are those of release 1.1: setup +5.777 ps, hold
+16.186 ps.

A run with ``--record`` on commit b8956cd, of the same layout, renewed the
grade top's row in ``runs/signoff.csv`` (setup 0.005509 ns, hold
0.009041 ns, cell area 6,400.45 um2, 23,276 synthesized cells) and gave
SIGNOFF PASS with 30 passed, its ``record`` check not compared.

Every own check of the grade passed on the same outputs: utilization
55.86%, channels 11.952 um, SLVT share 25.76% at the top, 6.43% in the
slice and 9.97% over the block, scan shift through all 48 chains, the chain
inputs, the four-state reset, flat timing at SS and FF in both modes with
propagated clocks (func setup +1.4 ps, ``in_valid`` into
``u_ingress.newest_beat[0]``; top to slice +10.0 ps; func hold +10.0 ps;
shift hold +7.8 ps at ``scan_in[25]``) and clock arrival across the levels
(largest offset 28.4 of 30 ps, ``u_slice_3``).

Hand-off views
--------------

``make handoff REVISION=grade_1500`` on the same build and sign-off runs
wrote every view of both levels with the derates in their check arcs and
stopped at the top's ``shift`` SDC check at FF::

    figure                   sign-off    delivered          gap
    hold_shift_FF               9.041        4.399       -4.642
    sdc check: FAIL hold_shift_FF differs from sign-off's by -4.642 ps

``make -k`` then wrote the remaining reports; the manifest, which needs
every check, was not written. The other seven SDC checks passed: the top's
``func`` setup at SS read +6.915 ps with the delivered views (sign-off
+5.509 ps), its ``func`` hold at FF +10.008 ps in both, and the slice's
checks agree within 0.49 ps. The worst shift hold is ``scan_in[25]`` into
``u_slice_3``. The slice's view that sign-off's run of the top reads is
written on the layout tool's extraction; the delivered one, on sign-off's
SPEF of the slice, has its ``scan_in`` hold arcs at FF 3.9 ps longer at
their largest entries and 6.5 ps at their least
(``flow/handoff/liberty_compare.py`` on the two files). Flat timing of both
levels on sign-off's parasitics reads +7.8 ps on the same input. ``make
handoff-compare`` set the grade's views beside the base revision's: the
same pins and arcs at every corner (445 pins and 677 arcs at the top, 1,153
and 2,053 at the slice).

What is left
------------

The tops' sign-off then read the slice views written on the slices' own
sign-off parasitics, and the grade's top, signed off again on them, passed
with all eight hand-off SDC checks (run record "The tops signed off on the
slices' sign-off views").

The grade's thinnest margins stay those of release 1.1: flat setup +1.4 ps
on a path of the top alone and the clock arrival offset of 28.4 of 30 ps.
The layout of commit 9eff9e8 and its scripts (``flow/top/slice_input_eco.tcl``
of that commit) are outside the build.
