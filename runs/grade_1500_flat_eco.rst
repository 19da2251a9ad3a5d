1.5 GHz grade: flat timing closed by a last repair of the routed top
===================================================================

After the grade's top closed in sign-off (run record "1.5 GHz grade: closing
the top"), the project's own flat timing of the two levels still failed in
two classes. Both were traced to how the top times the slices through their
views, and both were closed by one scripted stage on the routed top. The
layouts below were built on this machine from commit a5bc6a3 at four layout
threads (the grade's slice at eight); the grade's slice and the top up to
its routed stage are those of that commit, whose routed top summary reads
44,939 cells and 25.7% SLVT as before.

What failed
-----------

Flat timing (``make GRADE=1500 check-flat-timing`` on the outputs of
``signoff run --only slack`` of both grade levels):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Flat slack
     - Top's own timing
     - Worst path
   * - Fingerprint exchange into the slices, setup at SS
     - 4
     - -12.9 ps
     - +6.0 ps
     - ``u_exchange.all_location[4]`` into ``u_slice_2/u_crossbar.exchange_location[4]``
   * - Scan inputs into the slices, hold at FF in the shift mode
     - 4
     - -5.3 ps
     - not timed
     - ``scan_in[9]`` into ``u_slice_1/u_csr.counter[27]`` SI

Causes
------

*Exchange.* The full path has 150 ps inside ``u_slice_2`` (a BUFx2 of 86 ps
and a hold buffer of 48 ps ahead of the register) and a capture clock that
runs 299 ps from the slice's clock pin to the register. The slice's view
gives the top one setup arc for that pin, written without the slice's
derates, since the top derates the views' delay arcs itself. The top's
derates do not reach check arcs, so the top's timing leaves out the 5% of
on-chip variation on the slice's own clock tree and input path, which flat
timing counts: about 0.05 x (299 + 143) = 22 ps, of which 18.9 ps showed
here. The top's routed repair aims at +10 ps through the view and so reached
-12.9 ps flat.

A view written with the slice's derates kept (the plain view's database,
parasitics and constraints otherwise) was compared with the plain one. Its
setup arc of ``all_location[4]`` at SS lies 21.4 ps later, the hold arc of
``scan_in[5]`` at FF 12.2 ps later, and the output delay arcs (``csr_ready``
at SS and FF) are the same. So such a view carries exactly the part that the
top leaves out.

*Scan inputs.* A session that reads the functional constraints and then the
shift mode's keeps the exceptions of the first, since ``read_sdc`` adds to
what stands. The grade's functional file puts a false path through the
slices' scan inputs (run record "1.5 GHz grade: closing the top"), which so
stood in the shift repair behind the tree as well. The hold of the paths
from the top's scan ports into the slices was never repaired, and nothing
after that stage times the shift mode. Through the view with derates the
worst such path read -1.2 ps at FF once the false path was taken out.

Fix
---

* The slice's flow writes the derated views for a grade at SS and FF
  (``flow/slice/ocv_views.tcl``, ``lrm_slice_CORNER_ocv.lib`` beside the
  plain views). Sign-off and hand-off keep the plain views.
* A grade-only stage after the routed stage (``flow/top/slice_input_eco.tcl``,
  ``9_eco.odb``, read by fill) reads the routed top with those views and
  repairs on extracted wires: in the functional mode at SS and FF with the
  routed margins (setup 10 ps, hold 10 ps), then in the shift mode for hold
  into the slices alone, with the functional false path taken out and the
  top's own registers and outputs held out of that repair, and then routes
  once more.

.. list-table:: The stage on the grade's routed top (its log, ``9_eco.log``)
   :header-rows: 1

   * - Step
     - Slices' inputs, setup
     - Slices' inputs, hold
     - All endpoints, setup
     - All endpoints, hold
   * - Functional, before
     - -12.6 ps
     - +19.2 ps
     - -12.6 ps
     - +10.6 ps
   * - Functional, repaired (97 cells resized, 22 of them by threshold; 4 buffers)
     - +10.3 ps
     - +19.5 ps
     - +4.9 ps
     - +10.6 ps
   * - Shift, before
     - 
     - -1.2 ps
     - 
     - -1.2 ps
   * - Shift, repaired (4 hold buffers)
     - 
     - +10.9 ps
     - 
     - +10.9 ps
   * - Functional, final extraction
     - +10.3 ps
     - +19.2 ps
     - +4.9 ps
     - +10.6 ps

The +4.9 ps that stays under the margin is the record path into
``u_record.u_match_fifo.head_data[56]``, which the routed stage left there
and which the repair could not raise.

Results
-------

The top after the stage: 44,947 cells, 11,563 SLVT (25.73%), final DEF
SHA-256 ``9c2acf63aa94`` (first twelve digits).

* ``signoff run signoff/lrm_top_1500.toml --only slack,electrical,clocks``:
  slack, electrical and clocks passed, setup +7.7 ps, hold +10.0 ps.
* Own checks (``make GRADE=1500 own-checks`` on those outputs and the
  grade's slice): all passed. Flat timing: functional at SS +0.9 ps
  (``in_valid`` into ``u_ingress.newest_beat[9]``, a path of the top alone;
  top to slice +10.0 ps), at FF hold +10.0 ps; shift at SS passed, at FF
  hold +7.1 ps (``scan_in[25]`` into ``u_slice_3``). Clock arrival, scan
  through all 48 chains, the slice's chain inputs, the four-state reset,
  utilization (55.86%), channels (11.952 um) and the SLVT share passed.

Tried and left
--------------

The false path was also taken out of the shift repair behind the tree
(``cts_repair``), where the cause lies. Rebuilt from there, with the stage
above, the routed top's stage log read the slices' inputs at +8.2 ps of setup
and +11.6 ps of hold, but sign-off's slack check failed: setup -2.3 ps at SS,
14 endpoints, ``u_slice_3/hit_lane[1]`` into
``u_candidate.candidate_location[21]``, a path that the change does not
touch, moved by the rebuilt layout. So the repair behind the tree keeps the
false path, and the scan inputs' hold is repaired on the routed top only.
The released top flow does not read the grade's functional file and is not
affected.

The +0.9 ps of flat setup on ``in_valid`` is thin and was not worked on; the
top's own timing of the same path passes sign-off.

The whole sign-off of this layout was left to the release run of release
1.1, which rebuilds it from the committed scripts.
