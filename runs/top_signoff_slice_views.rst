The tops signed off on the slices' sign-off views
=================================================

Until commit 6fd1006 the tops' sign-off read the slice views that the
slice's flow writes for the top's layout, on the layout tool's extraction,
while the delivered slice views are written on the parasitics of the
slice's own sign-off run. The hand-off's SDC check compares the delivered
views' worst slack with sign-off's within 2 ps. On the 1.5 GHz grade it
failed: the top's hold in ``shift`` at FF read +4.399 ps with the delivered
views against sign-off's +9.041 ps, on ``scan_in[25]`` into ``u_slice_3``
(run record "1.5 GHz grade: release 1.1's top with the mends"), since the
delivered slice view at FF has its ``scan_in`` hold arcs 3.9 to 6.5 ps
longer. On release 1.0's tops the same gap read 0.6 and 0.9 ps of setup.

The change
----------

``make slice-signoff-views`` (``eco-signoff-views`` for the ECO slice, and
with ``GRADE=1500`` for the grade) writes the slice's Liberty at each corner
in a session of its own, from the slice's final database and the SPEF of
its whole sign-off run, with the constraints of the flow's views
(``flow/slice/signoff_views.tcl``). ``flow/handoff/signoff_run.py`` first
refuses a run that is partial or of another layout. The tops' sign-off
configurations read these views, and ``make signoff`` and ``make
signoff-grade`` write them between the slice's run and the top's. The
layouts and the views that the tops' flows read are unchanged. The grade's
new slice view at SS and at FF differs from the delivered one only in the
header line that names its generator.

Runs
----

All on this machine, each top under ``signoff run --release``, with the
slices' runs of the tables in the README (base slice of commit a43c702, ECO
slice, grade slice of commit 9cf3fd7), whose DEFs the slices rebuilt today
keep (``6472ef266b20``, ``d15d366f9a89``, ``8e55e7efa424``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS
     - Hold at FF
     - Hand-off SDC checks
   * - ``lrm_top_1500``
     - SIGNOFF PASS, 31 passed
     - +6.915 ps (``in_valid`` into ``u_ingress.newest_beat[15]``)
     - +4.613 ps (``shift``, ``scan_in[25]`` into ``u_slice_3``);
       ``func`` +10.008 ps
     - 8 of 8 passed; the top's largest gap 0.214 ps (``shift`` hold at
       FF), the slice's 0.490 ps (hold at FF), as before
   * - ``lrm_top``
     - SIGNOFF PASS, 30 passed
     - +5.280 ps (``u_slice_0`` into ``u_regs.read_hold[16]``); was
       +5.892 ps
     - +6.736 ps in both modes, as before
     - 8 of 8 passed; every gap 0.000 ps (was up to 0.612 ps)
   * - ``lrm_top-eco``
     - SIGNOFF PASS, 31 passed
     - +5.007 ps (the same path); was +5.892 ps
     - +6.736 ps in both modes, as before
     - 8 of 8 passed; every gap 0.000 ps (was up to 0.885 ps)

The worst setup of release 1.0's tops now lies on a path out of a slice
(``u_slice_0`` into ``u_regs.read_hold[16]``), as the delivered views had
read it, and each top's sign-off figures equal the delivered views' within
the gaps above. ``signoff run --only slack --record`` renewed
the three tops' setup and hold in ``runs/signoff.csv``; their other figures
there (power, wire length, synthesized cells) are those of earlier runs and
lie within the record check's 2%.

Commands, in this order: ``make slice-gds slice-views`` and ``make
slice-signoff-views`` (the base slice rebuilt from its floorplan, since the
layout hooks had changed, to the same DEF), ``make GRADE=1500
slice-signoff-views``, ``make eco-signoff-views`` (the ECO slice's patch,
route, repair and fill run again, to the same DEF), ``make top-gds`` and
``make eco`` (the base top rebuilt from synthesis, since the slice's views
had been written again, to the same DEF ``f5e833690df9``), then ``signoff
run`` under ``--release`` for ``lrm_top_1500``, ``lrm_top`` and
``lrm_top_eco``, one at a time, and ``make handoff`` for each revision.

``make signoff-grade SIGNOFF_BARS=--release`` on commit c3f4f71 then ran
the grade's new sequence whole: SIGNOFF PASS for ``lrm_slice_1500`` (30
passed, +5.777 ps, +16.186 ps), the slice's views written again from that
run (equal to the delivered ones but for the header line), SIGNOFF PASS for
``lrm_top_1500`` (31 passed, +6.915 ps, +4.613 ps), and every own check of
the grade passed (flat setup +1.4 ps, flat hold +10.0 ps at FF).
