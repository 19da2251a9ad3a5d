1.5 GHz grade: timing classes on the released layouts
=====================================================

We timed the layouts of release 1.0 at the grade's 666 ps to learn which
paths fail and why, before any layout or RTL work on the grade. The layouts
are those that the release run on a fresh clone of commit 1f7b186 rebuilt and
signed off on the same day (SIGNOFF PASS for ``lrm_slice`` and ``lrm_top``).
Their final DEF files have the SHA-256 sums ``6472ef266b20`` (slice) and
``daf6d3fd8d80`` (top), first twelve digits, the same as release 1.0. Every
session read that run's sign-off folders: each level's ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef``, and the slice's timing views for the
top.

The grade's constraints are copies of the released ones in which only the
core period changes, from 714 to 666 ps (``grade_sdc.tcl`` changes the
slice's ``create_clock`` and the top's ``core_period``, and fails unless each
is found once). The uncertainty (21 ps setup, 8 ps hold) and the stream
budgets (290 ps on the data stream, 320 ps on the record stream) are already
the grade's, and the slice keeps its released port budgets. So every
register-to-register path loses exactly 48 ps, and the top's reset bounds,
which are set from ``core_period``, shrink with it.

Each level was timed in openroad, sign-off's own timer, at SS and FF in both
modes. openroad flattens a hierarchy as it links, so the top with its four
slices flat was timed in sta, which keeps the slices as instances and reads
each slice's parasitics under its name. sta also timed both levels, so that
the flat timer is held to sign-off too. Both read the Liberty views as
sign-off mends them (a clock gate passes a rising edge whatever its enable),
the constraints' derates, and the reference register that sign-off's SDC
helper takes from the level's own mean clock arrival. In the flat design that
mean is cut back to the top's registers, as sign-off reads the top with its
slices as blocks, and every flat session took the same reference registers as
the top's own session of that mode and corner.

Reproduction at 714 ps
----------------------

At the released period both timers give sign-off's worst setup and hold slack
at every level, mode and corner to within 0.01 ps. ``against_signoff.py``
fails a session whose worst slack lies more than 1 ps from sign-off's, and
also lists the largest gap over the endpoints that both keep (0.01 ps at
most, over 614 slice and 745 top setup endpoints at SS).

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Sign-off setup / hold (ps)
     - openroad
     - sta
   * - slice, func, SS
     - +4.99 / +43.33
     - +4.99 / +43.33
     - +4.99 / +43.33
   * - slice, func, FF
     - +151.41 / +15.95
     - +151.41 / +15.95
     - +151.41 / +15.95
   * - slice, shift, SS
     - +8972.46 / +43.33
     - +8972.46 / +43.33
     - +8972.46 / +43.33
   * - slice, shift, FF
     - +9247.57 / +15.95
     - +9247.57 / +15.95
     - +9247.57 / +15.95
   * - top, func, SS
     - +8.20 / +30.10
     - +8.20 / +30.10
     - +8.20 / +30.10
   * - top, func, FF
     - +92.25 / +7.06
     - +92.25 / +7.06
     - +92.25 / +7.06
   * - top, shift, SS
     - +4718.89 / +30.10
     - +4718.89 / +30.10
     - +4718.89 / +30.10
   * - top, shift, FF
     - +4861.95 / +7.06
     - +4861.95 / +7.06
     - +4861.95 / +7.06

The comparison was seen to fail twice on bad inputs. The slice's session at
666 ps against sign-off's 714 ps run gave::

    openroad slice_func_SS at 666: FAIL setup ours -43.01 ps, sign-off's +4.99 ps, gap -48.00 of 1 ps, ...

and sign-off's ``sta.tsv`` cut to its first 1,000 lines gave ``FAIL ... is
cut off``. Both exited with 1.

A first trial timed the levels in the layout tool's timer. It counts an
output budget from the reference register's early clock arrival where
openroad counts it from the late one, and it read the slice's ``scan_out``
paths in shift mode 35 ps apart from sign-off, so the flat design moved to
sta.

Flat timing at 714 ps gives +6.81 ps of setup at SS (the exchange into
``u_slice_1``) and +7.06 ps of hold at FF. The project's own flat check, which
runs in the layout tool, read +3.3 ps in the same release run, on
``rec_ready`` to ``u_record.u_candidate_fifo.count[2]``, a path that sign-off
and both timers here give at least +8.2 ps at the top. So the layout tool
times that input budget differently too, as it did the slice's output
budgets above. On register-to-register paths between the
levels the two flat timers differ by 0.5 ps on the exchange (+6.8 in sta,
+6.3 in the layout tool) and by 4.6 ps on the hit path from
``u_slice_1/u_hit_select.hit_lane[3]`` (+33.8 and +29.3), all of it from one
OA332x1 cell of the candidate select onward. Neither flat figure has a
sign-off run to be held to.

Classes at 666 ps
-----------------

Setup at SS in the functional mode. Each cell gives the endpoints failing and
the worst slack in ps. The slice and top columns are each level alone in
openroad, with the slice's port budgets and the slice's timing views; the
flat column is sta. The boundary classes are judged in flat timing, as the
plan says, and the flat column counts each slice's copy of an endpoint.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 9 36

   * - Class
     - Slice
     - Top
     - Flat
     - At 714
     - Worst path and what makes it up
   * - Fingerprint update loop
     - 108, -24.3
     -
     - 318, -24.3
     - +23.7
     - ``u_history.beat_q[3]`` to ``gen_lane[3].u_lane.state[63]``, 11 stages,
       540 ps of cells and 13 ps of wire, no SLVT: the one-cycle update's
       logic depth
   * - Beat into the history register
     - 128, -43.0
     - 12, -27.2
     - 23, -37.0
     - +5.0 slice, +11.0 flat
     - Slice: ``beat_data[97]`` to ``u_history.beat_q[65]``, the 400 ps input
       budget and three hold buffers of 98.9 ps. Flat:
       ``u_ingress.beat_data[90]`` to ``u_slice_3`` (north-east), 68 ps of
       wire across the top and two hold buffers of 82.9 ps
   * - Fingerprint exchange into the slices
     - 0
     - 17, -21.6
     - 66, -41.2
     - +6.8 flat
     - ``u_exchange.all_fp[485]`` to ``u_slice_1/u_crossbar.exchange_fp[485]``:
       five BUFx2 repeaters with slews up to 116 ps, four hold buffers of
       134.7 ps inside the slice, and a launch clock 58.5 ps later than the
       capture clock
   * - Own fingerprints to the exchange
     - 0
     - 1, -3.2
     - 1, -1.5
     - +46.5 flat
     - ``own_valid`` to the enable of ``u_exchange.u_payload_gate`` (a clock
       gating check)
   * - Hit outputs to the candidate register
     - 0, +14.8
     - 27, -10.4
     - 29, -14.5
     - +33.5 flat
     - ``u_slice_1/u_hit_select.hit_lane[0]`` to
       ``u_candidate.candidate_location[17]``, 13 stages, 388 ps of cells
       and 59 ps of wire: the four-slice select ahead of the register
   * - Bank hits to the hit select
     - 34, -22.2
     -
     - 136, -22.2
     - +25.8
     - ``gen_bank[12].u_bank.hit_valid`` to ``u_hit_select.hit_location[0]``,
       17 stages and 528 ps of cells: the 16-way lowest-lane select
   * - Arbiter to SRAM
     - 0, +19.3
     -
     - 0, +19.3
     - +67.3
     - ``u_master.pending_valid`` to ``gen_bank[8]``'s ``addr_in[2]``, 8
       stages and one hold buffer of 60.2 ps
   * - SRAM read to the hit and bucket registers
     - 0, +8.0
     -
     - 0, +8.0
     - +56.0
     - ``gen_bank[0]``'s ``rd_out[106]`` to ``hit_location[21]``, 10 stages
   * - Crossbar to the bank requests
     - 0, +2.4
     -
     - 0, +2.4
     - +50.4
     - ``u_crossbar.segment_count[2]`` to ``grant_q[100]``, 14 stages
   * - Reset into the slice
     - 32, -28.7
     -
     - 0, +43.0
     - +19.3 slice
     - Slice: ``rst_n`` to ``u_history.previous_kept[30]`` behind the 280 ps
       input budget, 13 stages and two hold buffers of 75.9 ps. Flat: the
       top's ``slice_rst_n`` register reaches the slices 173.4 ps after their
       reference clock, so it passes
   * - Slice register bus and counters
     - 3, -19.5
     - 6, -12.9
     - 19, -19.5
     - +28.5
     - ``u_csr.counter[160]`` to ``counter[190]``, 17 stages: a counter's
       carry. At the top, ``u_regs`` to the slices' ``csr_*`` pins
   * - ``rec_ready`` to the record FIFO head (G1)
     - 
     - 253, -39.8
     - 253, -39.8
     - +8.2
     - 320 ps input budget, then 12 stages and 254 ps of cells that are
       already SLVT, two hold buffers of 38.4 ps among them, into
       ``u_record.u_candidate_fifo.head_valid``, whose clock arrives 66.6 ps
       earlier than the reference register's
   * - Verify cache and delay-line SRAM paths
     -
     - 11, -31.9
     - 11, -31.9
     - +16.1
     - ``gen_cache[3]``'s ``rd_out[75]`` (239.8 ps from its clock, a typical
       view with 10% derate) on an unrepeated 41.5 fF net (238.5 ps of wire)
       to an RVT AO222 select, into ``u_verify.source_row[75]``
   * - Verify engine
     -
     - 46, -28.6
     - 46, -28.6
     - +19.4
     - ``u_verify.issue_beat[2]`` to ``half_bytes[5]``, 14 stages, 531 ps of
       cells
   * - Top ingress, candidate and record
     -
     - 119, -26.8
     - 119, -26.8
     - +21.2
     - ``u_candidate.candidate_position[0]`` to ``u_verify.hit_id[12]``, 20
       stages, 492 ps of cells
   * - Stream inputs
     -
     - 16, -18.3
     - 16, -18.3
     - +29.7
     - ``in_valid`` to ``u_ingress.newest_beat[15]`` behind the 290 ps
       budget, 9 stages
   * - Top register port and counters
     -
     - 4, -18.3
     - 4, -18.3
     - +29.7
     - ``u_regs.beats_count[0]`` to ``beats_count[31]``, 15 stages: a
       counter's carry; also the read mux into ``u_regs.read_hold``
   * - Scan ports in the functional mode
     -
     - 2, -38.2
     - (untimed)
     - +9.8
     - ``scan_in[23]`` to ``u_slice_2/scan_in[7]`` against the 100 ps token
       budget and the slice view's setup at that pin. Flat timing leaves the
       slices' chain ends untimed in this mode, as the slice's own
       constraints do
   * - Stream outputs
     -
     - 0, +41.5
     - 0, +41.5
     - +89.5
     - ``u_record.rec_data[49]`` to its pin, 3 stages

The "At 714" column gives the class's worst slack in the 714 ps sessions, or
its 666 ps slack plus 48 ps where that session kept none of it. In all, 305
slice, 514 top and 1,041 flat endpoints fail setup at 666 ps::

    slice func mode at SS, clk 666 ps, 49471 leaf cells
    setup worst   -43.01 ps  total    -5077.0 ps     305 endpoints failing    2798 kept
    top func mode at SS, clk 666 ps, 43459 leaf cells
    setup worst   -39.80 ps  total    -6050.3 ps     514 endpoints failing    1863 kept
    flat func mode at SS, clk 666 ps, 241339 leaf cells
    setup worst   -41.19 ps  total   -10263.1 ps    1041 endpoints failing    8649 kept

Hold does not move with the period: at FF the slice keeps +15.95 ps (a scan
hop), the top and the flat design +7.06 ps (a verify-cache SRAM input), and no
class fails. The shift mode runs at 10 ns in both grades and gives the
released figures. So the grade's misses are all setup in the functional mode.

The ``rec_ready`` class reads -39.80 ps, as case G1 of the design review
works out from the budgets. From the top's session at SS (times in ps)::

    657.8 ^ u_record.u_match_fifo.gen_entry[0].entry_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    977.8 v input external delay
   1263.9 v u_record.u_candidate_fifo.head_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
   1257.2 ^ u_record.u_candidate_fifo.head_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    -39.8   slack (VIOLATED)

The first line is the reference register's clock, from which the 320 ps
input budget counts. The classes that the grade's plan names all fail
but one: the arbiter-to-SRAM paths pass at 666 ps (+19.3 ps). Classes that it
does not name fail as well: the slice's 16-way hit select and its counters,
and the top's verify engine, candidate-to-verify logic, stream inputs,
register-port counters and ``scan_in`` ports in the functional mode. The
slice's reset class fails only against the slice's own 280 ps budget.

Beat budgets and hold buffers
-----------------------------

The slice's input budgets were derived again from the flat sessions' arrivals
at the ports' first loads, each against the slice's reference register of
that corner (``gen_bank[2].u_bank.request_tag[23]`` at SS,
``gen_bank[8].u_bank.lookup_insert`` at FF), the latest arrival at SS for the
maximum and the earliest at FF for the minimum, over all four slices. Budgets
are in ps.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Max in use
     - Max derived
     - Min in use
     - Min derived
   * - beat
     - 400
     - 378.4 (``u_slice_3``)
     - 10
     - 10.8 (``u_slice_0``)
   * - all fingerprints
     - 280
     - 393.6 (``u_slice_1``)
     - 10
     - 15.7 (``u_slice_0``)
   * - register bus
     - 280
     - 363.2 (``u_slice_2``)
     - 10
     - 32.7 (``u_slice_1``)
   * - ``rst_n``
     - 280
     - 173.4 (``u_slice_3``)
     - 10
     - 38.6 (``u_slice_2``)

The beat reaches the south-west slice (``u_slice_0``), near the input
register, 10.8 ps after that slice's reference clock at FF, so the derived
minimum for the beat is the released 10 ps, and a budget alone gives nothing
back. What does give back is that the beat's hold buffers hold more delay than
sign-off's FF timing needs. On ``beat_data[97]`` to ``beat_q[65]`` the three
buffers (``hold17282``, ``hold19271``, ``hold19272``) add 98.9 ps at SS, and
at FF the path holds +41.4 ps with 39.2 ps of them on it. Taking the hold
slack at FF, less a margin, as the delay that may leave each beat path (the
least of the four copies in flat timing), and the setup at SS that its hold
buffers would then return:

.. list-table::
   :header-rows: 1

   * - Hold slack kept
     - Slice, worst before / after
     - Flat, worst before / after
     - Bits that lose every buffer
   * - 0 ps
     - -43.0 / +16.7 ps
     - -37.0 / +21.0 ps
     - 128 of 128 (slice)
   * - 15 ps (the slice flow's hold margin)
     - -43.0 / +8.0 ps
     - -37.0 / +12.1 ps
     - 35 of 128 (slice)

These are estimates from the buffers' own delay. They leave out the wire and
load that go with a removed buffer, and the slice's derived minimum budgets
(with 15, 32 and 38 ps on the other groups) give the same beat figures as the
released ones. The exchange path above carries four hold buffers of 134.7 ps
with a derived minimum of 15.7 ps, and was not weighed.

Static drop at the grade's powers
---------------------------------

A scratch copy of the top's sign-off configuration included the grade's
locked limits (verify cache at 5.4 mW, delay line at 1.61 mW), ran the
workload at 0.666 ns with the grade's constraints, and counted each slice at
159.66 mW: its signed-off 149.01 mW less 2.09 mW of leakage and its 16 SRAMs'
added 3 mW each, scaled by 714/666, plus the leakage and 16 times 3.22 mW.
That slice figure is an estimate, since the slice's own power was not run at
the grade. The top then draws 761.0 mW (76.0 mW of cells and SRAM views from
the run's ``power/instances.tsv``, plus the added SRAM and slice figures)
against 710.5 mW signed off.

.. list-table::
   :header-rows: 1

   * - Rail
     - Released (limit 2%)
     - Grade
     - Worst at
   * - VDD
     - 1.9131%, 13.4 mV
     - 2.0489%, 14.3 mV (fails)
     - ``u_delay.gen_half[0].u_ram`` (313.3, 53.4)
   * - VSS
     - 1.8496%, 12.9 mV
     - 1.9809%, 13.9 mV
     - ``u_delay.gen_half[0].u_ram`` (313.3, 53.0)

Both rails are worst at the west delay-line half at the south end of the
spine. The next VDD drops are at the slices' supply pins (13.2 mV at
``u_slice_3``, 12.3 mV at ``u_slice_1``) and the next VSS drops at
``u_slice_0`` (11.4 mV) and the east delay-line half (10.3 mV). Against the
14.0 mV limit, VDD is 0.34 mV over and VSS 0.13 mV under, so the grid below
M9 must be strengthened on both rails at the west delay-line half first.

Not checked
-----------

- Which flat timer is right where sta and the layout tool differ (4.6 ps on
  the hit path at 714 ps).
- Output budgets of the slice were not derived again, and the hit and own
  fingerprint classes were judged only by flat slack.
- The hold room left after removing buffers, and the exchange's hold
  buffers, were estimated from path delays and not timed with the buffers
  removed.
- The slice's own power at the grade, which the drop run takes as an
  estimate.
- The typical-only SRAM views make every SRAM path's figure an estimate.

Commands
--------

From the project's root, with ``flow/grade/classes.mk`` included beside the
other makefiles (the first took 18 min with four sessions of one thread
each, the second 6 min)::

    make -j4 GRADE_RELEASE=<release clone> GRADE_CLASSES=<out> GRADE_THREADS=1 grade-classes
    make GRADE_RELEASE=<release clone> GRADE_CLASSES=<out> GRADE_IR=<drop run> grade-ir

The first writes ``against_signoff.txt``, ``classes_714.txt``,
``classes_666.txt`` and ``budgets/`` with their sessions under ``runs/``; the
second writes the scratch configuration, runs ``signoff run ... --only ir
--out <drop run>`` and writes ``drop.txt``. ``grade-ir`` exits with sign-off's
status, which is FAIL on the VDD drop.
