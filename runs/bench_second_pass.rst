Bench second pass: survivors and coverage
=========================================

The first mutant run of the top (see its record) left eight survivors. The
bench now builds windows with chosen slice, bank, bucket and tag fields,
which the linearity of the fingerprint over GF(2) allows, so every bank of
every slice sees both entries filled, replaced and probed one to six beats
after an insert, and every lane wins hit selection in every bank. Runs were
added for a slow input, where the engine is caught up and a hit on the
running distance must not be issued unverified, for lag ends, for a
mismatch right after the maximum length, and for both resets together.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - top survivors (``--only mutants``)
     - 8
     - 0 (30 of 30, 20 of 20)
   * - slice survivors
     - 4
     - 1
   * - top coverage, lines and branches
     - 98.21%, 96.01%
     - 99.80%, 98.84%
   * - slice coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - RTL simulation of all runs
     - 9.8 s
     - 12.8 to 15.4 s

The slice's last survivor (the insert term of lane 11 in the crossbar) is
unreachable from the top at L = 16, where only lane 15 carries the insert
flag; it needs a slice-level bench. Uncovered top branches: a START_BEAT
write in the first beat's cycle (now given an outcome in the interface, not
yet tested), an unused engine state code, a record-room wait that looks
unreachable, and a restart waiting one cycle on the kept-hit check. Seeds
1 to 12 of all twelve runs pass (144 runs). No RTL fault was found.

Weak points: the interface gives no compare latency for the engine, so the
bench cannot tell an ahead record from a due fold; and a counter write that
wins over an event looks, at the ports, like a write one cycle later.
