Worst paths of release 1.0
==========================

Release 1.0 passes sign-off with thin margins at a few places: 5.0 ps of
setup in the slice, 8.2 ps in the top and 7.1 ps of hold into the verify
cache. Here we take apart the worst path, drop and slew of each sign-off
configuration and of flat timing, and say what limits each one and what we
would try next to raise it. Nothing in the layouts was changed for this.

Every figure comes from the release run of release 1.0, commit 1f7b186 (run
record *Release 1.0 under the release bars*):
``make release`` on a fresh clone, which on 2026-12-23 ran the four
configurations with ``signoff run --release`` one after another and then
the own checks of both revisions. It started at 08:46:38 UTC and make
exited with 0 at 10:25:01. Its final DEF files have the released SHA-256
sums (first twelve digits): ``6472ef266b20`` for the base slice,
``daf6d3fd8d80`` for the top (the ECO top's copy is the same) and
``d15d366f9a89`` for the ECO slice. Times are in ns as the sign-off reports
print them, and drops are read from each rail's ``voltage.csv`` against
0.7 V.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Report written
     - Setup at SS
     - Hold at FF
     - Worst drop
   * - ``lrm_slice``
     - PASS, 29 checks passed
     - 09:20:08
     - 0.004994 ns
     - 0.015947 ns
     - 0.478%
   * - ``lrm_top``
     - PASS, 30 checks passed
     - 09:46:47
     - 0.008203 ns
     - 0.007058 ns
     - 1.913%
   * - ``lrm_slice-eco``
     - PASS, 30 checks passed
     - 09:59:53
     - 0.013773 ns
     - 0.015945 ns
     - 0.515%
   * - ``lrm_top-eco``
     - PASS, 31 checks passed
     - 10:23:35
     - 0.008203 ns
     - 0.007058 ns
     - 1.913%

Flat timing is one of the own checks of that run, once for each revision on
the netlists and parasitics that sign-off wrote (the ``SIGNED_OFF`` and
``SIGNED_OFF_ECO`` variables of the Makefile). The two revisions write to
folders of their own (``build/checks/flat`` and ``build/checks/eco/flat``),
so both sets of full worst paths (``func_SS_paths.txt`` and so on, in ps)
were read as the run left them.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Configuration
     - Item
     - Figure
     - Limited by
   * - ``lrm_slice``
     - setup, func, SS
     - 0.0050 ns
     - beat input budget of 400 ps and three hold buffers (99.1 ps)
   * - ``lrm_slice``
     - setup, shift, SS
     - 8.9725 ns
     - output budget of 450 ps on ``scan_out[7]``
   * - ``lrm_slice``
     - hold, func and shift, FF
     - 0.0159 ns
     - scan hop ``QN`` to ``SI`` with no cell between
   * - ``lrm_slice``
     - drop ``VDD``, ``VSS``
     - 3.346 mV (0.478%), 3.337 mV (0.477%)
     - densest cells of the west strip, channel between banks 2 and 3
   * - ``lrm_slice``
     - slew
     - 0.250907 of 0.320000 ns
     - one ``scan_en`` branch over 76 um to ``u_pending_gate``
   * - ``lrm_slice-eco``
     - setup, func, SS
     - 0.0138 ns
     - beat input budget and two hold buffers (86.4 ps)
   * - ``lrm_slice-eco``
     - setup, shift, SS
     - 8.9731 ns
     - as the base slice
   * - ``lrm_slice-eco``
     - hold, func and shift, FF
     - 0.0159 ns
     - as the base slice
   * - ``lrm_slice-eco``
     - drop ``VDD``, ``VSS``
     - 3.362 mV (0.480%), 3.608 mV (0.515%)
     - west strip, and the ECO's cells at banks 8 and 9
   * - ``lrm_slice-eco``
     - slew
     - 0.252594 of 0.320000 ns
     - as the base slice
   * - ``lrm_top``, ``lrm_top-eco``
     - setup, func, SS
     - 0.0082 ns
     - ``rec_ready`` budget of 320 ps, capture clock 66.6 ps before the
       reference register
   * - ``lrm_top``, ``lrm_top-eco``
     - setup, shift, SS
     - 4.7189 ns
     - register port's output budget of 5 ns
   * - ``lrm_top``, ``lrm_top-eco``
     - hold, func and shift, FF
     - 0.0071 ns
     - verify cache's hold time of 50 ps and its own clock buffer
   * - ``lrm_top``, ``lrm_top-eco``
     - drop ``VDD``, ``VSS``
     - 13.392 mV (1.913%), 12.947 mV (1.850%)
     - west half of the delay line, at the south end of the spine
   * - ``lrm_top``, ``lrm_top-eco``
     - slew
     - 0.312801 of 0.320000 ns
     - one ``scan_en`` branch (``BUFx2``, 25 loads) in the spine
   * - flat, both revisions
     - setup, func, SS
     - 3.3 ps
     - the top's ``rec_ready`` path, as in the top's own run
   * - flat, both revisions
     - setup, shift, SS
     - 4711.4 ps
     - register port's output budget
   * - flat, both revisions
     - hold, func and shift, FF
     - 7.0 ps
     - the top's verify cache path, as in the top's own run
   * - flat, base
     - setup, top to slice
     - 6.3 ps
     - channel repeaters, four hold buffers in the slice, late exchange clock
   * - flat, ECO
     - setup, top to slice
     - 6.5 ps
     - the same path

Slice
-----

Figures from the run of ``lrm_slice``.

**Setup at SS, functional mode.** The worst path enters on the beat
(``beat_data[97]``) and ends at the history register that aligns it::

    Startpoint: beat_data[97] (input port clocked by clk)
    Endpoint: u_history.beat_q[65]$_DFF_P_
                        0.0376    0.0031    0.3603 ^ gen_bank[2].u_bank.request_tag[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.7603 v input external delay
         2    1.2796    0.0165    0.0421    0.8042 v input7258/Y (BUFx4_ASAP7_75t_R)
         2    1.1777    0.0215    0.0364    0.8406 v _60226_/Y (AO32x1_ASAP7_75t_L)
         1    0.6411    0.0189    0.0460    0.8866 v _60416_/Y (AO32x1_ASAP7_75t_R)
         1    0.6097    0.0108    0.0314    0.9180 v hold17282/Y (BUFx2_ASAP7_75t_R)
         1    0.6479    0.0109    0.0285    0.9465 v hold19271/Y (BUFx2_ASAP7_75t_R)
         1    0.5792    0.0150    0.0392    0.9857 v hold19272/Y (BUFx4_ASAP7_75t_R)
                        0.0271    0.0008    1.0312 ^ u_history.beat_q[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0210    1.0102   clock uncertainty
                                 -0.0195    0.9907   library setup time
                                            0.0050   slack (MET)

The 400 ps input delay counts from the register that sign-off's
``at_mean_arrival`` takes as the mean clock arrival, whose clock comes at
0.3603 ns. The capture register's clock comes at 0.3172 ns, so 43.1 ps of
the cycle is gone before the path starts. The logic itself is one input buffer and two ``AO32``
selects (0.1245 ns). Three hold buffers add 0.0991 ns. They answer the
beat's minimum input delay of 10 ps, yet the same run's FF timing table
(``sta.tsv``) gives this endpoint 0.041379 ns of hold, and the worst beat
endpoint 0.031508 ns, against the flow's hold repair margin of 15 ps. In
the flat design of the base revision at FF, the four slices' ``beat_q[65]``
read 51.2, 147.0, 69.5 and 154.9 ps of hold (``find_timing_paths -path_delay
min`` to each pin, in a session of our own beside the check, on the same
netlists and parasitics). We would swap these buffers to the faster
flavour, which the ECO's repair did on this very path (below), or take one
out of each of the tightest beat paths, and check both levels' hold at FF
again.

**Setup at SS, shift mode.** At the 10 ns shift clock the worst path is a
chain end. It runs from a hit register of bank 7, placed at (187.4, 0.5) on
the south edge, to ``scan_out[7]`` at the north end of the west pin edge
(0.0, 203.2)::

    Startpoint: gen_bank[7].u_bank.hit_location[8]$_DFF_P_
    Endpoint: scan_out[7] (output port clocked by clk)
         1    9.3984    0.0964    0.1245    0.4812 ^ gen_bank[7].u_bank.hit_location[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
         2   15.5299    0.0900    0.0805    0.5617 ^ load_slew7588/Y (BUFx3_ASAP7_75t_R)
         1   10.1180    0.0816    0.0971    0.9159 ^ output7559/Y (BUFx2_ASAP7_75t_R)
                                 -0.4500    9.8893   output external delay
                                            8.9725   slack (MET)

Five repeaters carry the chain end across the slice. Nothing needs to
change, because the budget of 450 ps leaves almost nine nanoseconds.

**Hold at FF, both modes.** Both modes report the same path, a scan hop in
the crossbar, because the scan flops' views have no condition on scan
enable::

    Startpoint: u_crossbar.exchange_fp[168]$_DFF_P_
    Endpoint: u_crossbar.exchange_fp[135]$_DFF_P_
                        0.0172    0.0009    0.1896 ^ u_crossbar.exchange_fp[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7852    0.0169    0.0316    0.2212 v u_crossbar.exchange_fp[168]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0169    0.0001    0.2213 v u_crossbar.exchange_fp[135]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                        0.0197    0.0012    0.2153 ^ u_crossbar.exchange_fp[135]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2233   clock uncertainty
                                 -0.0253    0.1979   clock reconvergence pessimism
                                  0.0075    0.2054   library hold time
                                            0.0159   slack (MET)

Both flops hang on the same leaf (``clkbuf_leaf_85_clk``), so the
reconvergence credit cancels the skew, and the slack is the flop's own
clock to ``QN`` (31.7 ps) less the hold time and the 8 ps of uncertainty.
To raise it, the chain would be stitched so that neighbours on one leaf
are not consecutive, or the hop would get one hold buffer. Neither is
needed at +15.9 ps.

**Static drop.** The slice's own runs feed its M6 pins at the ideal supply,
so these are the drops inside the slice alone. Two nodes share the worst
``VDD`` voltage, both in the west strip, the 51 um of logic between the pin
edge and the first bank column. That strip holds 26,739 of the slice's
49,455 placed cells, and the 10 x 10 um tile of these nodes holds 538 cells
(filler, taps and macros aside) against a mean of 195 over the tiles that
hold cells. The
named registers within 10 um are those of ``u_history`` and
``gen_lane[1]``. The worst ``VSS`` node is in the 20 um channel between
banks 2 and 3 in the south row, where most cells nearby are repeaters
(17 of the 27 in the 10 x 10 um around it)::

    VDD.log   Worstcase IR drop: 3.35e-03 V
              Percentage drop  : 0.48 %
    VDD       FILLER_181_370,VDD,M1,21.1140,48.8700,0.696654
    VDD       clkbuf_leaf_1_clk,VDD,M1,21.0600,48.8700,0.696654
    VSS.log   Worstcase IR drop: 3.34e-03 V
              Percentage drop  : 0.48 %
    VSS       clkbuf_leaf_3_clk,VSS,M1,139.8600,56.1600,0.003337

That is 3.346 mV (0.478%) and 3.337 mV (0.477%), against the slice's share
of 1.0%. The lanes' current reaches the M6 pins through M5 straps at a
5.4 um pitch, and a denser M5 pitch over the west strip alone would be the
first thing to try.

**Slew.** The worst pin is the test enable of a clock gate, at the far end
of one ``scan_en`` branch::

    Pin                                        Limit        Slew       Slack
    u_master.u_pending_gate.u_cell/SE       0.320000    0.250907    0.069093 (MET)

A ``BUFx3`` (``rebuffer388``) at (71.2, 124.2) drives 17 loads in the band
between the bank rows, and this gate at (147.0, 112.9) is the farthest. The
same pin is worst at every corner and in both modes. ``scan_en`` is held by
case analysis in both modes, so the slew costs no timing. A larger driver,
or a buffer halfway along, would raise it.

ECO slice
---------

Figures from the run of ``lrm_slice-eco``. Shift-mode setup (8.9731 ns on
the same chain end) and hold at FF (0.0159 ns on the same scan hop) differ
from the base slice only in the last digit or not at all.

**Setup at SS, functional mode.** The worst path is still a beat path, but
0.0138 ns instead of 0.0050 ns::

    Startpoint: beat_data[49] (input port clocked by clk)
    Endpoint: u_history.beat_q[113]$_DFF_P_
                        0.0416    0.0036    0.3610 ^ gen_bank[15].u_bank.request_tag[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.4000    0.7610 v input external delay
         2    2.4386    0.0195    0.0449    0.8094 v input7205/Y (BUFx4_ASAP7_75t_R)
         2    1.2490    0.0221    0.0380    0.8474 v _60371_/Y (AO32x1_ASAP7_75t_L)
         1    1.8326    0.0271    0.0441    0.8915 v _60464_/Y (AO32x1_ASAP7_75t_L)
         1    0.6052    0.0151    0.0458    0.9372 v hold18008/Y (BUFx4_ASAP7_75t_R)
         1    0.5432    0.0149    0.0406    0.9778 v hold19715/Y (BUFx4_ASAP7_75t_R)
                        0.0274    0.0008    1.0304 ^ u_history.beat_q[113]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                 -0.0177    0.9916   library setup time
                                            0.0138   slack (MET)

The ECO's repair resized cells on the beat paths. On the base slice's worst
path, ``hold19271`` became ``BUFx2_ASAP7_75t_L`` (it is ``BUFx2_ASAP7_75t_R``
in the base DEF), and that endpoint (``beat_q[65]``) reads 0.023376 ns of
setup in this run's SS table against 0.004994 ns in the base. The limit and
the next step are the same as for the base slice.

**Static drop and slew.** The ``VDD`` nodes are the base slice's, at
3.362 mV (0.480%). The ``VSS`` node moved to (86.697, 120.420), at the mouth
of the channel between banks 8 and 9 where the north row begins. Of the 87
cells named ``eco_`` in the ECO DEF, 69 lie within 30 um in x and 20 um in
y of it, on the arbiter's path to the SRAM address::

    VSS.log   Worstcase IR drop: 3.61e-03 V
              Percentage drop  : 0.52 %
    VSS       rebuffer6097,VSS,M1,86.6970,120.4200,0.003608

That is 3.608 mV (0.515%), against the share of 1.0%. The slew pin is the
same gate as in the base slice, at 0.252594 ns of 0.320000.

Top
---

Figures from the runs of ``lrm_top`` and ``lrm_top-eco``. Every item below
reads the same in both, because the top's layout is the same and none of
these paths passes through a slice.

**Setup at SS, functional mode.** The worst path is the record stream's
``rec_ready`` into the candidate FIFO's pop logic::

    Startpoint: rec_ready (input port clocked by clk)
    Endpoint: u_record.u_candidate_fifo.head_valid$_DFF_P_
                        0.0307    0.0011    0.6578 ^ u_record.u_match_fifo.gen_entry[0].entry_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.3200    0.9778 v input external delay
         4   12.8216    0.0172    0.0228    1.0147 v hold20530/Y (BUFx12f_ASAP7_75t_SL)
         1    2.5430    0.0094    0.0169    1.0696 ^ hold30074/Y (BUFx6f_ASAP7_75t_SL)
         2    1.2153    0.0225    0.0396    1.2173 v _40195_/Y (OA331x1_ASAP7_75t_SL)
                        0.0335    0.0016    1.3052 ^ u_record.u_candidate_fifo.head_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                 -0.0210    1.2842   clock uncertainty
                                 -0.0121    1.2721   library setup time
                                            0.0082   slack (MET)

The 320 ps budget counts from a register behind a clock gate, whose clock
comes at 0.6578 ns. ``head_valid`` sits on an ungated leaf at 0.5912 ns, so
66.6 ps of the cycle is gone before the path starts. The logic is twelve
cells from the pin (0.2861 ns), two of them hold buffers (0.0397 ns) on
the trunk of ``rec_ready``, the first of which drives four loads.
``head_valid`` itself has 0.068209 ns of hold at FF in the same run. We
would first move those hold buffers onto the branches that need them, and
then give ``head_valid`` and ``count`` a later leaf, which their hold can
afford. Registering ``rec_ready`` before the pop logic would remove the
path, but it changes the RTL.

**Setup at SS, shift mode.** The worst path is on the register port, which
keeps its 10 ns period in both modes::

    Startpoint: u_regs.reg_rdata[3]$_DFFE_PP_
    Endpoint: reg_rdata[3] (output port clocked by reg_clk)
                        0.0166    0.0004    0.1086 ^ u_regs.reg_rdata[3]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
         2   12.9473    0.0628    0.0987    0.2073 v u_regs.reg_rdata[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
         1    4.1782    0.0370    0.0534    0.3671 ^ output9212/Y (BUFx2_ASAP7_75t_R)
                                 -5.0000    5.0866   output external delay
                                            4.7189   slack (MET)

The port's budget of 5 ns sets it, and nothing needs to change. The worst
path on the shift clock itself is ``u_slice_0`` to ``scan_out[7]``, at
7.0306 ns (7.0305 ns with the ECO slice).

**Hold at FF, both modes.** The worst path writes the verify cache::

    Startpoint: u_ingress.cache_write_data[63]$_DFF_P_
    Endpoint: gen_cache[4].u_cache.u_ram
                        0.0159    0.0018    0.3225 ^ u_ingress.cache_write_data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2678    0.0141    0.0296    0.3521 v u_ingress.cache_write_data[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         3   14.0782    0.0280    0.0160    0.3750 ^ rebuffer6272/Y (BUFx3_ASAP7_75t_SL)
                        0.0234    0.0047    0.3797 ^ gen_cache[4].u_cache.u_ram/wd_in[63] (fakeram7_256x256)
         1   25.4075    0.0410    0.0342    0.3354 ^ clkbuf_sram14250/Y (BUFx4_ASAP7_75t_L)
                        0.0311    0.0026    0.3380 ^ gen_cache[4].u_cache.u_ram/clk (fakeram7_256x256)
                                  0.0080    0.3460   clock uncertainty
                                 -0.0233    0.3227   clock reconvergence pessimism
                                  0.0500    0.3727   library hold time
                                            0.0071   slack (MET)

The SRAM's view asks for 50 ps of hold, and its own clock buffer brings its
clock 15.5 ps after the launching register's. The data path is the flop, an
inverter and one buffer (57.2 ps). The same pin has 0.441833 ns of setup at
SS, so a hold buffer on the cache's write data would cost nothing that
matters. That is the next step, with a repair margin on the SRAM data pins.
Note that the SRAM view is typical only, so this slack is an estimate.

**Static drop.** Both rails are worst at the west half of the delay line
(``u_delay.gen_half[0]``, a 128x64 register file of 8.36 x 33.6 um at
(309.12, 36.48)), at the south end of the spine between slices 0 and 2::

    VDD.log   Worstcase IR drop: 1.34e-02 V
              Percentage drop  : 1.91 %
    VDD       u_delay.gen_half\[0\].u_ram,VDD,M1,313.3000,53.4240,0.686608
    VSS.log   Worstcase IR drop: 1.29e-02 V
              Percentage drop  : 1.85 %
    VSS       u_delay.gen_half\[0\].u_ram,VSS,M1,313.3000,53.0400,0.012947

That is 13.392 mV (1.913%) and 12.947 mV (1.850%), against the top's share
of 2.0%. Each half of the delay line draws 1.5 mW in 281 um2, three times
the verify cache's power per area (5 mW in 33.25 x 84 um), so its current
is the densest in the top. It already has its own M5 straps at 1.08 um.
The next step is denser M6 and M7 over its two halves, as the slices have
M7 at 3.6 um against the spine's 10.8 um.

**Slew.** The worst pin is on the top's ``scan_en`` tree::

    Pin                                        Limit        Slew       Slack
    load_slew26947/A                        0.320000    0.312801    0.007199 (MET)

``rebuffer438``, a ``BUFx2``, drives 25 loads over 62 um of the spine
(x 327 to 342 um, y 309 to 371 um), and ``load_slew26947`` at the south end
then drives 88 um of wire to its one load. The pin is worst at SS in both
modes (at TT and FF, ``rebuffer8459/A`` on the cache's write data is).
``scan_en`` is held by case analysis, so no path is slower for it. A
``BUFx4`` in place of ``rebuffer438`` would be tried first.

Flat timing
-----------

Figures from the flat timing check of the release run, in ps. The two
revisions give the same overall worst paths::

    setup  WNS       3.3 ps  TNS        0.0 ps  0 endpoints failing
    worst  rec_ready to u_record.u_candidate_fifo.count[2]$_DFF_P_/D
    hold   WNS       7.0 ps  TNS        0.0 ps  0 endpoints failing
    worst  u_ingress.cache_write_data[63]$_DFF_P_/QN to gen_cache[4].u_cache.u_ram/wd_in[63]

The setup path at SS in functional mode is the top's ``rec_ready`` path
above, to the FIFO's ``count[2]``. The top's own run gives that endpoint
0.0093 ns. The flat design counts the budget from another register, whose
clock comes 2.3 ps later, and its data path reads 3.6 ps slower (273.9 ps
against 270.3 ps)::

                    33.9    1.7  660.1 ^ u_record.u_candidate_fifo.gen_entry[21].entry_data[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          320.0  980.1 ^ input external delay
                                1254.0   data arrival time
                    32.9    1.3 1304.7 ^ u_record.u_candidate_fifo.count[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                   3.3   slack (MET)

Its limit and next step are those of the top. In shift mode the worst setup
at SS is the register port's ``reg_rdata[3]`` at 4711.4 ps. The hold path
at FF is the top's verify cache path in both modes, at 7.0 ps.

Between the levels, register to register, the base revision reads:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS, func
     - Hold at FF
   * - top to slice
     - 6.3
     - 21.9
   * - slice to top
     - 29.3
     - 21.8
   * - top to top
     - 16.1
     - 7.0
   * - slice to slice
     - 23.0
     - 15.9

The ECO revision reads 6.5 and 16.8 top to slice, 26.9 and 21.9 slice to
top, and 26.4 and 15.9 slice to slice, on its own paths. Top to top is the
same.

The worst path between the levels carries a fingerprint from the exchange
register to slice 1's crossbar::

    Startpoint: u_exchange.all_fp[485]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_slice_1/u_crossbar.exchange_fp[485]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    33.7    1.0  661.7 ^ u_exchange.all_fp[485]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         3   16.7   95.9   49.9  787.5 ^ rebuffer5011/Y (BUFx2_ASAP7_75t_SL)
         1   11.1   66.2   45.5 1059.3 ^ rebuffer25363/Y (BUFx2_ASAP7_75t_SL)
         1    3.9   36.5   55.3 1123.4 ^ u_slice_1/input6868/Y (BUFx2_ASAP7_75t_R)
         1    0.6   13.3   32.3 1260.0 ^ u_slice_1/hold19837/Y (BUFx4_ASAP7_75t_R)
                29.8    0.9 1316.9 ^ u_slice_1/u_crossbar.exchange_fp[485]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               6.3   slack (MET)

Three things take the cycle. The exchange register sits behind a clock gate
and a delay buffer, so it launches 58.8 ps after slice 1's register
captures. Five ``BUFx2`` repeaters carry the bit across the channel, with
269.6 ps in the cells and 60.8 ps in the wires between them, and slews up
to 116.1 ps. Inside the slice, four hold buffers (134.7 ps) stand behind
the input buffer. The late launch helps hold, and this register reads
209.6 ps of hold at FF in the flat design (asked in the same session as the
``beat_q[65]`` figures above), while the slice's own run gives
``all_fp[485]`` 0.043651 ns of hold with its budget of 10 ps. The hold
buffers therefore cost setup and protect nothing here. We would first size
the channel repeaters up, which costs no hold, then take one or two hold
buffers off the ``all_fp`` inputs as far as the slice's own hold allows.

Not checked
-----------

Only the worst path of each report was read, and the slews only from the
one worst pin each ``max_slew.rpt`` lists. The drops inside a slice are the
slice's own runs, fed at the ideal supply, and do not include the top's drop
at each slice. The layout context of each spot was read from the final DEF
of the release build (cell placement and net connections), not from a
picture. The flat hold figures asked by hand were taken for the base
revision only. Nothing that "would be tried next" above was tried.
