Bench seeds: one stimulus under both simulators
===============================================

A failing seed has to reproduce in the other simulator, so the bench now
prints a digest of its stimulus at the end of every run::

   stimulus: beats 4390 digest d7e868437e3b68a9 records 96

The digest covers every accepted beat and the edge it was accepted on,
``in_valid``, ``rec_ready`` and ``rst_n`` at every core edge, and the
register port's request, reset and access fields at every ``reg_clk`` edge.
``records`` counts the records taken. We ran the twelve runs of the top with
their sign-off seeds in Verilator (as sign-off builds the bench) and in the
team's simulator, and compared these lines.

Cause
-----

Before the change, nine of the twelve runs drew different stimulus, and four
of them accepted a different number of beats. The bench had one xorshift
generator for the test sequence, the core-clock driver and the register
driver, so a draw that one simulator made and the other did not shifted all
later test data. Two kinds of statements did that:

* The idle filler of ``in_data`` was drawn as ``offering ? offer_data :
  {random64(), random64()}``. Verilator evaluates both arms of the
  conditional, so it drew two numbers in every cycle, also while a beat was
  offered, and it filled the concatenation right to left. The other
  simulator drew only for an idle cycle, left to right. The input trace
  showed the two halves of the filler swapped from the first cycle, and the
  test data drawn after the first offered beats differed.
* Three statements had two draws as operands or arguments, whose order the
  language leaves open: the repeats of the ``conflicts`` and ``gaps`` runs
  (``plan_copy`` with a random distance and length) and the probe position
  of the ``collision`` run (a sum of two draws).

With the filler alone split into an ``if``, ``regs``, ``core_reset``,
``reg_reset``, ``aligned``, ``restart`` and ``idle`` agreed, while
``conflicts``, ``gaps`` and ``collision`` still differed.

Fix
---

Every draw now comes from ``random_stream`` in the model's package, an
xorshift64* generator seeded from ``+seed`` through splitmix64. The test
sequence, the core-clock driver and the register driver each have a stream
of their own, so the values that a process gets never depend on the order
in which a simulator runs the processes of one time step. Each draw stands
in a statement of its own. The model's self-check uses the same generator
with a fixed seed. The bench uses no ``$urandom``, ``$random`` or
``randomize()``.

The stimulus of every run changed with the generator, so the runs were
checked again for coverage and mutants.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before: beats, Verilator / simulator
     - Before: stimulus
     - After: stimulus
   * - ``workload``
     - 4000 / 4000
     - equal
     - equal
   * - ``repeats``
     - 4471 / 4471
     - equal
     - equal
   * - ``conflicts``
     - 12690 / 12693
     - differ
     - equal
   * - ``gaps``
     - 2695 / 2673
     - differ
     - equal
   * - ``idle``
     - 5370 / 5337
     - differ
     - equal
   * - ``regs``
     - 2351 / 2351
     - differ
     - equal
   * - ``core_reset``
     - 1412 / 1412
     - differ
     - equal
   * - ``reg_reset``
     - 2800 / 2800
     - differ
     - equal
   * - ``wrap``
     - 663 / 663
     - equal
     - equal
   * - ``collision``
     - 3517 / 3479
     - differ
     - equal
   * - ``aligned``
     - 11040 / 11040
     - differ
     - equal
   * - ``restart``
     - 4390 / 4390
     - differ
     - equal

Every run passed in both simulators before and after. The digest was seen
to tell the runs apart on the old bench, which is the bad input for this
comparison.

Sign-off (``--only lock,design,bench,coverage,mutants``) on the new bench
gave the same coverage and mutant figures as before, and its Verilator logs
carry the stimulus lines of the table's last column::

   pass lines: 99.798 % (at least 90), 989 of 991 covered
   pass branches: 98.841 % (at least 90), 341 of 345 covered
   pass all: 100 % (at least 85), 30 of 30 caught
   pass control: 100 % (at least 70), 20 of 20 caught

The RTL simulation of all runs took 15.6 s, against 17.7 s before.

Not checked: seeds other than the sign-off seeds, and the gate-level runs,
where sign-off fills the bench's uninitialised variables at random.
