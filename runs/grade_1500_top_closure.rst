1.5 GHz grade: closing the top
==============================

The grade's first build routed the top at -32.0 ps (TNS -3,696.6 ps), with the
grade's slice already closed (runs/grade_1500_first_build.rst). We timed each
routed top again on extracted wires at SS in a scratch session, grouped the
failing endpoints by register, and took one cause at a time. Every build below
ran the released top flow from synthesis in a clone of main, with the grade's
slice of the first build, at four threads. Figures are the flow's stage
summaries (``7_global_route_summary.txt``, ``9_route_summary.txt``), whose
setup is at SS and hold at FF.

What failed after the first build
---------------------------------

On the routed first build, 53 groups of endpoints missed, with each port
counted as a group of its own. Besides the record stream
(``rec_ready`` into both record FIFOs' counts and heads, -34.6 ps, and the
``rec_data`` registers, -21.8 ps) they were logic paths across the top:
``u_verify.restart_room`` (-25.1 ps), ``u_regs.match_bytes_count``
(-23.0 ps), ``u_ingress.newest_beat`` from ``in_valid`` (-21.5 ps),
``u_candidate.id_count`` (-19.7 ps) and the exchange's payload gate from a
slice's ``own_valid`` (-21.9 ps). Synthesis had called the clock met with
2 ps to spare by its own estimate, and layout lost about 30 ps everywhere.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Global route WNS / TNS (ps)
     - Routed WNS / TNS (ps)
     - Hold (ps)
     - SLVT
   * - first build
     - none
     - -78.1 / -21,577.8
     - -32.0 / -3,696.6
     - +10.3
     - 24.1%
   * - a
     - synthesis times the grade 5% later than layout
     - -54.2 / -11,909.4
     - -34.9 / -4,284.3
     - +10.4
     - 25.8%
   * - a2
     - a, and late registers at global route
     - -39.4 / -2,835.3
     - -46.6 / -4,904.0
     - +11.6
     - 25.5%
   * - b
     - a2, and synthesis builds trees for loads of 16 data pins
     - -95.5 / -15,397.6
     - not routed
     -
     - 25.1%
   * - c
     - a2, and the record unit's RTL patch
     - -59.6 / -9,984.2
     - not routed
     -
     - 25.7%
   * - d
     - c, and the stream inputs out of the shift-mode hold repair
     - -11.3 / -38.4
     - +5.9 / 0
     - +10.1
     - 29.2%
   * - e
     - d, and SLVT cells given back above the share
     - -11.3 / -38.4
     - +5.9 / 0
     - +10.2
     - 27.5%

Build a: with set_timing_derate 1.10 late on cells and nets in a file that
only synthesis reads (constraints/grade_1500_synth.sdc), 29 groups missed on
routed wires instead of 53. Besides the record stream, only two scan inputs
into slices (-30.8 and -27.6 ps, which later builds' repair closed) and
single endpoints down to -19.1 ps were left. The record class got worse
(-41.3 ps), so its cause lay elsewhere.

Build a2: a leaf of the tree whose registers miss setup and whose outputs keep
two steps in hand is clocked one 25 ps step later at global route, at most
25 ps past the registers' mean arrival so that port registers stay inside
sign-off's port skew bound (5% of the period). This gained much at global
route, but the routed stage's own evening of the tree then cost 26 ps, and
the record class stayed the worst.

Build b: synthesis counted the trees of nets with 16 data pins or more. It
made ``rec_ready`` worse (-95.5 ps) and left 3 gcells over capacity, so it
was dropped.

Build c: in every build so far the path from ``rec_ready`` ran through its
tree to an AND with ``rec_valid``, through a second tree to the FIFOs' pop
logic, and through two or three gates more to each register; no layout
change had moved it by more than a few ps. The patch on the grade's copy of
the RTL (grades/1500/lrm_record.patch) works out each record register's next
value for ``rec_ready`` high and for ``rec_ready`` low from earlier registers,
keeps both as nets, and lets ``rec_ready`` pick one at the register's input.
Function, cycle latency and pipeline are unchanged: ``make GRADE=1500
grade-rtl-equivalence`` proves the patched record unit equal to the released
one register for register (7,770 points), and fails on a copy whose FIFO
pointer moves while ``rec_ready`` is low. In the netlist ``rec_ready`` now
reaches each head register through buffers and one AO32, but the path still
missed by 59.6 ps, because four hold buffers on its trunk took 115 ps at SS.

Build d: at FF those paths had 30 ps of hold in hand, the shift-mode repair's
margin. That margin is meant for the slices' scan inputs, whose wires read
worse on sign-off's extraction, but with ``scan_en`` free in the flow the
stream inputs' data paths were padded to it as well. The grade's shift repair
now leaves the stream inputs' data pins (``in_valid``, ``in_data``,
``rec_ready``) to the functional repair and its 10 ps margin. The top then
routed clean at +5.9 ps, but at 29.2% SLVT, over the 28% share.

Build e: after the routed repair, a level over its share gives SLVT cells
back to their LVT twins, which have the same footprint and pins, from the
cells with most slack, and takes back any whose path then falls under the
setup margin. 766 cells went back with no loss of slack, to 27.5%. The
released top, at 23.8%, is under its share and is left as it was: rebuilt
with these scripts, its final DEF kept the released checksum
``daf6d3fd8d80``.

Sign-off on build e, and what followed
--------------------------------------

A whole sign-off run of build e (27 passed) failed four checks. Three came
from the layout and one from the records:

* ``slack``: setup -5.06 ps at SS from ``scan_in[23]`` into
  ``u_slice_2/scan_in[7]``, a chain input timed at the functional clock
  through the slice's view, which has no condition on ``scan_en``. The
  record heads read +1.6 ps, against +5.9 ps in the flow.
* ``electrical``: 24 pins over the 0.32 ns slew limit on the ``scan_en``
  tree (worst 0.337 ns), in both modes.
* ``ir``: 2.0587% on ``VDD`` at the west delay-line half, with the
  released grid below M9.
* ``record``: no row yet for ``lrm_top_1500``.

The fixes, each judged by sign-off's own checks run with ``--only`` on the
rebuilt top:

* The slice's functional SDC already leaves its chain inputs out, and so
  does the flat timing check. The grade's top now does the same in a file
  read after its functional mode file
  (constraints/grade_1500_lrm_top_func.sdc, a false path through
  ``u_slice_*/scan_in``). ``make check-scan-inputs`` shows on the slice's
  netlist that each of the 8 chain inputs reaches exactly one SI pin whose
  SE follows ``scan_en``, and it failed on copies with a chain input into a
  D pin, into an SE pin, and with an SE from another net.
* Case analysis holds ``scan_en`` and ``test_mode`` in both modes, so repair
  never saw the slew on their trees after placement. A first try, a slew
  margin of 10% at global route, left the tree at 0.456 ns, since the nets
  stayed under case analysis. The grade's repair on global routes now frees
  both inputs for one ``repair_design`` with a tenth of each limit in hand.
* The routed repair of the grade aims 10 ps past zero instead of 5 ps, since
  sign-off read the boundary and record paths up to 11 ps slower than the
  flow. A try with 15 ps at every stage, and 10 ps at the tree's repair,
  each routed worse (+2.2 ps), because the tree's hold repair then padded
  ``rec_ready`` again; only the routed stage takes the wider margin.
* The grid below M9, in runs/grade_1500_grid.rst.

With the first three, the top routed at +11.0 ps setup and +10.2 ps hold,
26.6% SLVT, and sign-off's ``slack`` and ``electrical`` passed (setup
+10.1 ps, hold +9.0 ps). Each of the scripts' changes leaves the released
top as it was: rebuilt with them, its final DEF kept ``daf6d3fd8d80``.

Last violations and the final build
-----------------------------------

With the grid under M9 (runs/grade_1500_grid.rst) the routed repair stopped
at +4.4 ps on ``rec_ready`` into ``u_record.u_match_fifo.head_valid``, which
sign-off read at -0.4 ps. Its last select (an AO22) stood at y = 164 um and
its register at y = 87 um, with ``rec_ready`` entering at the south edge. A
price of 40 on area per period, or a routed margin of 15 ps, left the repair
at +4.4 and +5.0 ps. The grade's detailed-route stage now ends with a
scripted ECO: each record register that ``rec_ready`` reaches with less than
the routed margin gets its select, and any buffers between, set on its own
location, and the moved cells are legalized and routed incrementally. It
moved 2 cells and gave +10.3 ps.

Sign-off's ``clocks`` check then failed on port skew: ``slice_rst_n[1]``
37.8 ps after the registers' mean against 33.3 ps. Six port registers stood
more than 28 ps after the mean behind the evened tree. Hung on the net ahead
of their leaf, one input register came 44 ps earlier and ``in_valid`` into
``u_ingress.beat_valid`` missed by 4.1 ps; behind an LVT leaf of its own the
registers stayed 33 ps late. Each now gets an SLVT leaf buffer of its own
ahead of its old leaf, which left them 21 to 29 ps after the mean.

Final build (commit a423bbb, the grid of commit 80a5f59), whole sign-off run
``signoff run signoff/lrm_top_1500.toml --record`` in a clone placed beside
the locked originals::

    SIGNOFF PASS lrm_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade top, final build
   * - Setup at SS, sign-off
     - +4.9 ps
   * - Hold at FF, sign-off
     - +10.0 ps
   * - Port skew at SS
     - 29.1 ps of 33.3 ps
   * - Static drop
     - VDD 1.621% (``u_slice_3``), VSS 1.460% of 2%
   * - Power at TT on the workload
     - 764.8 mW
   * - SLVT share
     - 25.70% (11,551 of 44,939 cells)
   * - Cells, flow
     - 44,933
   * - Frozen pins, order, outline and M9
     - passed, 5 of 5

That run was not under the release bars, and ``record`` read N/A because it
wrote the figures (runs/signoff.csv). The released top, rebuilt with every
script of commit a423bbb, and the released slice kept their DEF checksums
(``daf6d3fd8d80``, ``6472ef266b20``); the ECO slice was not rebuilt.

Own checks on the final build
-----------------------------

``make GRADE=1500 own-checks`` on the two grade sign-off runs (the slice's of
the first build, the top's above):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization of the slice
     - 55.86% of 56%, pass
   * - Channels
     - 11.952 um of 12 um, pass
   * - SLVT share
     - slice 6.43%, top 25.70%, block 9.96%, pass
   * - Scan through every chain
     - 48 chains, pass
   * - Chain inputs of the slice
     - 8 of 8, pass
   * - Four-state reset
     - pass
   * - Clock arrival across the levels
     - pass
   * - Flat timing, func at SS
     - **fails**, -12.9 ps, 4 endpoints, ``u_exchange.all_location[4]`` into
       ``u_slice_2/u_crossbar.exchange_location[4]``
   * - Flat timing, func at FF
     - hold +10.0 ps, pass
   * - Flat timing, shift at SS
     - pass
   * - Flat timing, shift at FF
     - **fails**, hold -5.3 ps, 4 endpoints, ``scan_in[9]`` into
       ``u_slice_1/u_csr.counter[27]`` SI

So the grade is not signed off. The exchange into the slices (G2) passed
flat at build e (+4.0 ps) and fails here, and the slice's scan input hold
in the shift mode reads worse flat than in the top's own timing through the
slice's view. Neither has been worked on yet.
