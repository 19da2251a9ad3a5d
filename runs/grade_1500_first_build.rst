1.5 GHz grade: first build at 666 ps
====================================

The grade now builds from the released RTL and flow with the grade as a
setting: ``constraints/grade_1500.sdc`` sets ``clk_period`` to 666 ps, the
functional SDC of each level takes it (and keeps 714 ps without it), every
layout stage reads the grade's file ahead of each mode file, and
``make GRADE=1500`` builds into ``build/grade_1500``. Nothing else of the flow
was changed for the grade, so this build is the baseline that each class fix
will be judged against. It ran on a fresh clone of the grade set-up (commit
9384c3e on its branch, whose code equals main's b0ca278) on 2026-12-23, with
the released flow's thread counts.

Released grade unchanged
------------------------

In the same clone, ``make slice-gds slice-views``, ``make top-gds`` and
``make eco`` rebuilt the released grade from an empty build folder. The three
final DEF files kept the released SHA-256 sums (``6472ef266b20`` base slice,
``daf6d3fd8d80`` top, ``d15d366f9a89`` ECO slice, first twelve digits), both
before and after the synthesis fix below.

Synthesis read 714 ps at first
------------------------------

The first build of the grade synthesized both levels at 714 ps, because
synthesis keeps no Tcl variable from one ``read_sdc`` to the next, so the
grade's ``clk_period`` was lost before the functional SDC read it. The layout
stages read 666 ps. That build routed the slice at +8.3 ps with 8.6% SLVT and
the top at -105.8 ps with 30.3% SLVT, over the 28% bar. Synthesis now writes
the grade's values and the functional SDC into one file and reads that
(commit b0ca278), and its log reads::

    Note: [FLOW-040] 37644 cells, 7636 of them registers, area 27909.2; the clock of 666 ps is missed by 25 ps, ...

Results
-------

Flow figures are the last stage's reports (slice ``reports/route.txt``, top
``9_route_summary.txt``). The slice's sign-off figures come from
``signoff run signoff/lrm_slice_1500.toml --only frozen,slack,goals,clocks,electrical``
on that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released slice (714 ps)
     - Grade slice (666 ps)
     - Released top (714 ps)
     - Grade top (666 ps)
   * - Setup at SS, flow
     - +5.0 ps (sign-off)
     - +2.2 ps; sign-off +5.8 ps
     - +8.2 ps (sign-off)
     - -32.0 ps, TNS -3,696.6 ps
   * - Hold at FF
     - +15.9 ps (sign-off)
     - +16.6 ps; sign-off +16.2 ps
     - +7.1 ps (sign-off)
     - +10.3 ps (flow)
   * - Cells
     - 49,455
     - 50,110
     - 43,445
     - 45,147
   * - SLVT share
     - 0%
     - 6.4%
     - 23.8%
     - 24.1%
   * - Utilization (flow)
     - 55.6%
     - 55.9%
     -
     -

At the slice, sign-off's ``frozen`` (ports, pin shapes, pin order and outline
against the released final DEF, 4 of 4), ``slack`` (36 of 36),
``clocks`` (10 of 10) and ``electrical`` (13 of 13) passed. Its ``goals``
check failed because the partial run measured no die figures (``this run
measured no figure die_area_um2``); that needs the placement check, which a
whole run includes. At the top, ``signoff run signoff/lrm_top_1500.toml
--only frozen`` passed 5 of 5, with ``layer/M9`` unchanged against the
released top, so the grade's top keeps the drop-in's pins, order, outline
and M9 straps.

A whole run of ``signoff run signoff/lrm_slice_1500.toml`` on the same build
then passed 28 checks and failed only ``record`` (``runs/signoff.csv has no
row for lrm_slice_1500``), the check that holds a run's figures to their
recorded row; ``lock`` read N/A in that clone, which had no locked originals
beside it. It measured a static drop of 0.860% of the slice's 1% at the
grade's 3.22 mW a bank, 160.41 mW of power, and 54,584.02 um2 of die, with
setup +5.8 ps at SS and hold +16.2 ps at FF. A second whole run with ``--record``
wrote its 14 figures to ``runs/signoff.csv`` and gave
``SIGNOFF PASS lrm_slice_1500: 28 passed; not applicable: lock, antenna,
rebuilt, levels, faults, record``, in 773 s. That is not yet the grade's
sign-off: it came from a clone without the locked originals, not under the
release bars, and the grade's top does not pass.

Where the top fails
-------------------

The top's worst paths at route are the G1 class, ``rec_ready`` into the
record FIFOs' counts (``u_record.u_candidate_fifo.count[1]`` at -32.0 ps,
``u_record.u_match_fifo.count[3]`` at -30.2 ps), and the reset bound from
``rst_n`` to ``rec_valid`` (-3.1 ps), whose ``set_max_delay`` is the core
period and shrank with it. In the first build, with synthesis at 714 ps,
the worst path was the slice's ``own_valid`` into the exchange's clock gate
(-105.8 ps), which synthesis at 666 ps closed. The slice closes with the
flow's own repair, spending 6.4% SLVT, but its utilization rose to 55.9% of
the 56% bar, so there is little room left for hold buffers there.

Next
----

The ``rec_ready`` class needs a structural change (G1), by RTL on a copy, or
placement of the record FIFO heads at the record stream's pins. The reset
bound needs the reset arcs' path shortened or its bound derived again. Flat
timing at 666 ps, the grade's drop at the SRAM powers with the grid under M9
strengthened, and whole sign-off runs of both grade levels follow.

Not checked
-----------

At the top only the frozen check was run. Flat timing, scan through the
chains and the four-state reset were not run on the grade at either level,
and the top's figures are the flow's, not sign-off's.
