Slice bench: lrm_slice verified alone
=====================================

Until now the slice's sign-off judged coverage and mutants with the top's
bench, through the instance ``dut.u_slice_0``. One slice mutant survived
there: the crossbar's insert term of lane 11 (``grant_q[75]``, bank 4 and
lane 11, stuck at 1 in ``grant_q[bank] & insert_q``). The top flags only
lane 15 at L = 16, so no top run can reach it. We wrote the slice's port
behaviour into the interface specification (section "Slice behaviour",
with the timing of every output in edges from the input that causes it)
and a bench of the slice alone from it (``tb/slice``, described in
tb/README.rst). designs/lrm_slice.json now names that bench with eleven
runs, and the slice configuration keeps only its own SRAM model.

The model compares every output on every edge after the first reset. The
runs add their own expectations from the specification's tables. Every
lane is flagged into every bank and read back, the pending insert meets
probes in cycles 10, 11 and 12 in all eight patterns on every bank, and
seven resets land on edges 1 to 9 after an insert, with an access, a beat
and an exchange cycle on the first edge after each and stale windows
probed after the sweep. Register runs cover every address, writes while
events come, and requests held past ``csr_ready``. A ``workload`` run at
the top's full rate gives the activity for the slice's power.

``signoff run signoff/lrm_slice.toml --only lock,design,bench,coverage,mutants``
before (the top's bench, report of the last whole slice sign-off) and after
(commit 7ef6225):

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench
     - Slice bench
   * - Runs
     - 12
     - 11
   * - Coverage, lines and branches
     - 100%, 100%
     - 100% (307 of 307), 100% (71 of 71)
   * - Mutants, all
     - 29 of 30
     - 30 of 30
   * - Mutants, control
     - 20 of 20 (97 set aside)
     - 20 of 20 (97 set aside)
   * - RTL simulation of all runs
     - 15.9 s
     - 1.75 to 2.47 s
   * - Cycles per run
     - 6,384 to 80,632
     - 1,664 to 7,056

Lines from mutants/mutants.csv, before and after::

    21,all,survived,,"rtl/slice/lrm_crossbar.sv:166: u_crossbar.grant_q[75] stuck at 1 in 'grant_q[bank] & insert_q', ..."
    21,all,caught,"test=reset,seed=6","rtl/slice/lrm_crossbar.sv:166: u_crossbar.grant_q[75] stuck at 1 in 'grant_q[bank] & insert_q', ..."
    98,control,hung,"test=wrap,seed=9",rtl/slice/lrm_slice_csr.sv:59: u_csr.ready_seen stuck at 1
    98,control,caught,"test=reset,seed=6",rtl/slice/lrm_slice_csr.sv:59: u_csr.ready_seen stuck at 1

Each check was seen to fail on a bad input:

* Revision setting. On the ECO RTL (the patch of commit 750929f applied to
  a copy of ``rtl``) without ``+revision=eco``, ``pending`` gave 557 errors,
  ``conflicts`` 71, ``registers`` 110, ``reset`` 22, the four ``random`` runs
  118 to 157 and ``workload`` 22. On the base RTL with
  ``+revision=eco``, ``pending`` gave 556 errors, ``conflicts`` 69, ``reset``
  21 and ``random`` (seed 7) 116. Verilator and the simulator gave the same
  counts wherever both were run. ``lanes`` and ``inserts`` pass
  either way, because no probe meets a pending insert in cycles 10 to 12
  there. With matching settings every run passes on both revisions, in
  both simulators.
* ECO counting. That patch counts an ECO insert in ``INSERTS`` one edge
  after its write, and the model follows it. The earlier patch (commit
  63ab1e4), which counts on the write edge, now fails six runs with one to
  four errors each, wherever a read lands on that edge.
* Lane 11. A copy of the crossbar with the surviving mutant written in
  failed nine of the ten runs of the time (all but ``lanes``), for example
  ``read-back of the insert on lane 11 into bank 0: expected a hit of lane
  10 at 35059cca, seen valid 0``.
* Fingerprint example. A copy of the beat history that rotates slice 1's
  beat as slice 2's failed ``lanes`` with ``example beat of slice 1:
  expected own_fp ...``.
* Register bus timeout. Mutant 98, which hung the top's bench, now fails
  with ``no csr_ready within 40 edges of the request at 8'h10``.
* Stimulus rules. Copies of the bench that take the fourth exchange cycle
  four edges early, or flag lanes 15 cycles apart, failed with ``a
  complete window before the sweep allows it`` and ``flagged exchange
  cycles closer than 16 edges``.
* The reset run's counter check first failed on the bench itself: the
  access that a reset cancels is made again after it, and when it was a
  write the counter is not 0. The expectation now allows for it.

The first version drew different stimulus in the simulator and Verilator
for eight of ten runs, because two generator calls in one statement, or in
one assignment pattern, were evaluated in different orders. With one call
a statement the ``+trace`` input lists of the runs compared are identical.
Run together with the checks above, ``gatesim`` passed all eleven runs on
the synthesized and final netlists, from three random starts and from ones
(22 of 22 items).

Unchecked: the slice at L = 8, which the specification leaves out; the exact
edge on which the sweep writes each address, since no legal read can see
it; inputs that break the port rules (two flags in a cycle, flags closer
than 16 cycles, a complete window during the sweep); ``hit_lane``,
``hit_location`` and ``csr_rdata`` on reset edges; and the scan ports.
