Slices' clock trim on sign-off's extraction
===========================================

The top laid out at commit a43c702 (frozen RTL, functional ECO) failed
sign-off on slack alone: ``u_slice_3/hit_lane[2]`` into
``u_candidate.candidate_location[28]`` missed setup at SS by 4.367 ps with
the base slices and by 7.771 ps (11 endpoints) with the ECO slices, while
the flow's own extraction read the same path at +6.7 ps. This record gives
the cause, the stage added after the functional ECO, and the sign-off of
the result. Work of 2026-12-25.

Cause
-----

The launch clock of the path reached ``u_slice_3/clk`` at 328.6 ps on the
flow's extraction and at 337.8 ps in sign-off. The gap grows along the
slice's own clock feed (six repeaters that the top's clock stage puts
along the way from the port, each driving a long wire, and two buffers of
the slice balancing), by 2 to 3 ps a stage. Both
extractions give these nets the same total resistance and capacitance
within 2% (for example ``clknet_feed13762``: 1,188.2 ohm and 11.9 fF in
sign-off's file, 1,181.4 ohm and 11.8 fF in the flow's), but the layout
tool cuts each into about 26 resistors where sign-off's timer makes 7 to 10.
That was the only difference found between the two files on these nets.
The via resistances are the same in both (a probe that set them as
sign-off does read the same slack).

Probes on the routed top, each in the layout tool:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``candidate_location[28]``
     - ``u_slice_3/clk``
   * - the flow's exact extraction
     - +6.7 ps
     - 328.6 ps
   * - the same commands as sign-off's extraction, in the layout tool
     - +6.5 ps
     - 328.6 ps
   * - sign-off's own file (``parasitics/SS.spef``)
     - -11.9 ps
     - 337.8 ps

The layout tool's timer reads that path 7.5 ps slower than sign-off's timer
on the same file (the rising data edge, with an 18 ps setup arc, against
the falling one). Flat timing, in sign-off's timer with the slices'
netlists, had read -12.1 ps, and the clock arrival check had put
``u_slice_3``'s registers 14.8 ps after the top's. The balancing adds whole
buffers (about 24 ps at SS) to a slice's feed while its registers are more
than 10 ps ahead of the top's, so a slice can end up to about 14 ps after
them; slice 3 got two on global routes.

The stage
---------

``flow/top/slice_clocks.tcl`` runs after the functional ECO. The routed
top's DEF is extracted in sign-off's timer from LEF and DEF, as sign-off
extracts it (``flow/top/signoff_extraction.tcl``: the platform's rules and
via resistances), and the layout tool reads that file. For each slice, the
buffers that clock it alone, from its pin back to the first branch, move
from LVT or RVT to the SLVT cell of the same footprint, one at a time from
the pin, while that raises the lesser of the slice's worst output and worst
input setup slack and both directions keep 10 ps of hold. A change of
flavour moves no wire, so the file that was read stays true.

On the top of commit a43c702 (the layout tool's timer on sign-off's
extraction, ``build/top/9_slice_clocks.txt``)::

    u_slice_3: 8 buffers of its own feed; before: outputs setup -11.9 hold 30.6 ps, inputs setup 27.0 hold 28.6 ps
      clkbuf_slice26279 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL: outputs setup -4.4 hold 28.6 ps, inputs setup 20.4 hold 30.9 ps
      clkbuf_slice26278 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL: outputs setup -0.8 hold 27.7 ps, inputs setup 17.2 hold 31.8 ps
      clkbuf_feed14129 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: outputs setup 3.5 hold 23.9 ps, inputs setup 13.5 hold 33.2 ps
      clkbuf_feed14130 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL: outputs setup 10.4 hold 17.8 ps, inputs setup 7.3 hold 35.6 ps
      clkbuf_feed14131 BUFx6f_ASAP7_75t_L kept: as BUFx6f_ASAP7_75t_SL, outputs setup 17.6 hold 11.3 ps, inputs setup 0.9 hold 38.1 ps

Slices 0, 1 and 2 kept their feeds: the first swap lowered the lesser side
of each. The stage summary reads setup +2.8 ps (``rec_ready`` into the
match FIFO's head) and hold +6.8 ps on that extraction. The extraction
takes about a minute and the stage about two.

Sign-off
--------

The top's layout of commit d88211d (DEF ``f5e833690df9``), the pending
rows of both tops' slack removed (commit e5b374f), on 2026-12-25, one
whole run at a time under ``--release``::

    PASS  slack        42 of 42 items passed, 172 s
    figures: ... setup_slack_ns=0.005892 hold_slack_ns=0.006736 ...
    SIGNOFF PASS lrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    SIGNOFF PASS lrm_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - ``u_slice_3`` outputs, inputs
     - Hold at FF
   * - ``lrm_top``
     - +5.892 ps (``rec_ready`` into ``u_record.u_match_fifo.head_data[6]``)
     - +17.9 ps, +7.5 ps
     - +6.736 ps
   * - ``lrm_top-eco``
     - +5.892 ps (the same path)
     - +14.5 ps, +17.1 ps
     - +6.736 ps

Before the trim, on the same routed top, sign-off had read ``u_slice_3``'s
outputs at -4.4 ps (base) and -7.8 ps (ECO) and its inputs at +27.2 ps and
+36.9 ps, so the trim moved the slice's clock about 20 ps earlier at SS, as
its own reading (-11.9 to +10.4 ps and 27.0 to 7.3 ps) had foretold. A
first whole run of ``lrm_top`` ended early: its slack check failed only on
the pending row that no longer failed.

Own checks on the signed-off outputs, base revision: flat timing at SS in
func mode +3.3 ps of setup (``rec_ready`` into the match FIFO's head; slice
to top +8.6 ps, top to slice +14.2 ps, top to top +17.0 ps), at FF +6.8 ps
of hold; shift mode passes; clock arrival offsets +9.1, +3.5, +12.0 and
-5.9 ps for slices 0 to 3 (``u_slice_3`` was at +14.8 ps). On the ECO revision: flat setup +3.3 ps
(the same path; slice to top +6.5 ps, top to slice +24.3 ps), hold +6.8 ps,
clock arrival offsets +9.3, +3.7, +12.2 and -5.8 ps. Every other own check
passed on both revisions.

The hand-off views of both revisions were built from these runs
(``make handoff REVISION=base`` in 10 min 31 s, then ``REVISION=eco``), with
every SDC check passed; the largest gap to sign-off's figure was the top's
func setup at SS, 5.280 ps in the delivered SDC's session against 5.892 ps
(the check allows 2 ps). In the ECO revision the same gap was 0.885 ps
(5.007 against 5.892 ps).

A dry run of ``.ci/run`` on a clean clone of commit 1d347b4 with an empty
HOME passed 28 of 28 steps in 67 min 10 s (``top-route`` 2,435 s, the trim
included), and rebuilt the top's final DEF with the signed-off checksum
``f5e833690df9``; its trim swapped the same 4 buffers.
