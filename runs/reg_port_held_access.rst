Register port: an access held over a register-port reset
========================================================

A one-line fault in ``rtl/top/lrm_regs.sv`` passed every run of CI at
commit 7ba9c3a. It inverts the condition that sets the core half's
acknowledge flag, the register that says whether the access in progress is
to be acknowledged::

   if (capture) begin          ->   if (!(capture)) begin
     pending_ack <= 1'b1;             pending_ack <= 1'b1;

With the fault the flag is set in every cycle without a capture, and the
flag is taken into ``ack_flag`` when the access finishes. Normal accesses
are unchanged. The fault shows only after a register-port reset alone cuts
off an access that the core has seen and that is still waiting, which
means the core is in reset or sweeping: the interface specification
(section "Resets of one domain") has such an access performed once with no
acknowledge, and the port takes no new request until it has been
performed. With the fault the access is acknowledged when it is performed.
If the host has raised a new request by then, that request takes the
acknowledge and the held access's read data, and is itself never
performed.

Why the top bench missed it
---------------------------

The top bench's ``reg_reset`` run puts a register-port reset at each phase
of a write, but with the core out of reset and ready, so the write is
performed within a few ``clk`` cycles, while the port reset still holds
the handshake in reset, and no acknowledge can be raised. Its
``core_reset`` run holds accesses over a core reset, but with no
register-port reset, and its runs with both resets drop the access. No run
had a register-port reset alone while an access waited for the sweep.

The top bench is locked, so the missing test is a bench of its own.

The bench
---------

``tests/reg_port/reg_port_tb.sv`` (module ``lrm_reg_port_tb``) drives
``lrm_top`` at its ports with the stream ports idle. After power-on it reads
``ID`` and writes and reads ``IDLE_LIMIT``. Then, three times:

1. ``rst_n`` falls, and a write of ``IDLE_LIMIT`` is raised and held for two
   ``reg_clk`` cycles, by which time the core has seen it.
2. ``rst_n`` rises, and eight ``clk`` cycles later ``reg_rst_n`` is held
   low for four ``reg_clk`` cycles. The sweep keeps the write waiting.
3. In the first cycle in which the port is ready (four ``reg_clk`` cycles
   after ``reg_rst_n`` rises) the host raises a read of ``IDLE_LIMIT``
   (trial ``read``), a write of it (trial ``write``) or nothing (trial
   ``idle``). The bench fails if ``in_ready`` has already risen once the
   request has crossed into ``clk``.
4. The access must be acknowledged after the sweep. The read must give the
   held write's value, and ``IDLE_LIMIT`` read afterwards must hold the
   trial's write if there was one, else the held write.

Throughout, ``reg_ack`` must not be unknown, must be low while
``reg_rst_n`` is low, may rise only while ``reg_req`` is high and fall only
after it has fallen, and ``reg_rdata`` must hold while ``reg_ack`` is high.
A watchdog ends the run at 30 us; it takes 2 us.

Results
-------

In the project's simulator, on commit 5837732 (``make check-reg-port`` and
``make check-reg-port-fault``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reg_clk`` phase
     - Verdict
     - Access behind the held write seen by the core
   * - base, 0.714 ns
     - 3.3 ns, 8.1 ns
     - BENCH PASS, BENCH PASS
     - 143 to 144 ``clk`` cycles after ``rst_n`` rose (the sweep is 256)
   * - ECO, 0.714 ns
     - 3.3 ns, 8.1 ns
     - BENCH PASS, BENCH PASS
     - 143 to 144 cycles
   * - 1.5 GHz grade, 0.666 ns
     - 3.3 ns, 8.1 ns
     - BENCH PASS, BENCH PASS
     - 153 to 154 cycles
   * - base with the fault
     - 3.3 ns
     - BENCH FAIL, 2 errors
     -

The two errors on the fault::

   BENCH ERROR at 955.8 ns: trial read: IDLE_LIMIT read behind a write held over a register-port reset gives 0, expected the held write's 400
   BENCH ERROR at 1505.8 ns: trial write: IDLE_LIMIT afterwards reads 00000191, expected 000001f5

The same bench built in Verilator, as sign-off builds benches, failed on
the fault with the same two errors at both phases, and passed on the base
RTL in sign-off's coverage run. ``make check-reg-port-fault`` was seen to
fail on a copy of the RTL without the fault (last line ``BENCH PASS``).

Sign-off of ``lrm_top`` with ``--only lock,design,bench,coverage,mutants``
on commit cccf17f, with the bench as an extra bench: lock, design, bench
(12 runs) and coverage passed, lines 99.798% and branches 99.42%, which
the design's own bench reaches alone (sign-off's note); mutants passed, 30
of 30 and 20 of 20 caught, which the design's own bench also catches alone.
The same run of ``lrm_top-eco`` passed as well: lines 99.8% (1000 of
1002), branches 99.425% (346 of 348), mutants 30 of 30 and 20 of 20, each
reached by the design's own bench alone. The fault above is not among
sign-off's drawn mutants. The grade's configuration was not run.

Not shown
---------

In trial ``idle`` the fault raises ``ack_flag`` for one ``clk`` cycle only,
which ``reg_clk``'s synchronizer samples only when one of its edges falls
in that cycle. At the bench's two phases it did not, so the acknowledge
monitor saw nothing, and the held write is performed with and without the
fault. Trials ``read`` and ``write`` show the fault at every phase.
