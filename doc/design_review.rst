Design review
=============

The plan was reviewed twice before the RTL was written, each time by readers who
had no part in it and who worked concrete cases through it. Each finding below
was fixed in the specification, and each names the bench run, model test or
flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``), model tests by their function in model/test_model.py. The
results are those of the clean rebuild of 13dfb9b (runs/eleventh_pass.rst):
the sign-off command's bench (16 of 16 items) and gate-level bench (24 of 24)
on its ECO database, and tests/latency on the RTL of 5737641 in the same
build. The model tests and the floorplan check passed in CI at 13dfb9b.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 26 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - ``pt_out_tready`` falls as the iteration's last row enters the lane
       output registers. If the lane max tree obeyed the store hold, the sample
       would leave 30 to 100 cycles later, against the 8-cycle limit.
     - high
     - The max tree takes each row from the last distance-unit stage once, on
       that stage's own valid. Only the store path obeys the hold.
     - ``test=outstall``, and the sample latency test of the project's own
       (tests/latency)
     - pass, and 4 cycles in tests/latency
   * - 2
     - The iteration's last pass writes bucket b, which holds the new sample,
       while ``pt_out`` is still draining. The short prune scan requests b
       before b's last store beats have left.
     - high
     - The first load request of an iteration waits until ``pt_out`` has
       accepted every beat of the iteration before.
     - Port check in every bench run, with random ``pt_out`` stalls in
       ``test=stalls`` and ``test=outstall``
     - pass
   * - 3
     - A load of one-record beats puts every record in lane 0, and record 257
       of a chunk has no row.
     - high
     - The load unit realigns: record k of a chunk goes to lane k mod 4, row
       k div 4, for any mix of one- to four-record beats.
     - ``test=quarter`` (one-record beats), ``test=stalls`` (mixed beats)
     - pass
   * - 4
     - Two points at x = 10 and 11 split at 10, so nothing goes left, and the
       parent's number leaks until the table runs out at H = 8.
     - high
     - The right child keeps the bucket's number, and the left child takes the
       lowest free number, released at the pass end if empty.
     - ``test_empty_left_child`` and ``test_deep_reaches_256_buckets`` in the
       model, ``test=edges`` (emptyleft) and ``test=deep`` in the bench
     - pass (model tests in CI, bench)
   * - 5
     - The divider's split-value write carries a whole table word and erases a
       reference that the prune scan has just added.
     - high
     - The bucket record is split between the two macros by writer, and a child
       row is written once, after its division.
     - ``test_table_word_case`` in the model, ``test=edges`` (clobber, N = 8,
       H = 1, at the top's R = 1), and the bucket manager's unit test on the
       clobber case for R = 1, 2 and 3
     - pass
   * - 6
     - A core reset alone clears the command acknowledge 1 to 3 ns after it
       rose, so the register port may run the same command twice.
     - high
     - The core's reset state is synchronized into ``cfg_clk``. A pending
       command is then dropped and reported as lost, and a start is refused.
       The core's request detector leaves reset as "request seen". A reset
       lasts at least 16 cycles.
     - ``test=reset_core``, ``test=reset_cfg``
     - pass
   * - 7
     - At the estimate the 4:3 outline is 249.9 x 187.4 um, but two 84 um
       macro rows and a 20 um band need 188 um.
     - high
     - The macros stand flush on the north and south core edges, and the band
       is the core height less 168 um. Under 10 um the tiles form one row on
       the south edge.
     - Floorplan record in runs/, and the floorplan check in CI
     - band 26.4 um; floorplan check passes in CI
   * - 8
     - A lane of about 1,700 flops and 800 um2 does not fit a 14 um channel.
     - medium
     - The channel is sized from the lane's synthesized area at about 60%
       density.
     - Floorplan record in runs/ with the density and congestion of the
       lane channels
     - channels 18.2 um, no global-route overflow
   * - 9
     - A full bank split 513 and 511 needs 257 store beats, so back-to-back
       passes grow the output queue.
     - medium
     - Partial beats carry across the chunks of a bucket, and the store unit
       raises the hold from its queue occupancy.
     - ``FIGURE pass_cycles`` of ``test=workload``, and ``test=deep`` with
       many back-to-back split passes
     - ``pass_cycles`` 256; ``test=deep`` passes


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 26 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Under a store hold the sample leaves and the next prune scan starts
       before the last pass has written its children, so neither child ever
       gets the new sample.
     - high
     - The prune scan starts only when every child row of the previous
       iteration has been written to both macros.
     - ``test=outstall``
     - pass
   * - 2
     - A row held in the last distance stage is taken again by the max tree,
       so a finished bucket's far point leaks into the next one.
     - high
     - The tree takes a row only in the cycle in which it enters that stage.
     - ``test=outstall``
     - pass
   * - 3
     - An output queue sized for one extra beat per split bucket can exceed
       the whole cell budget, and a smaller one overflows with ``pt_out``
       ready.
     - high
     - The hold is raised from the queue's occupancy, and the queue covers the
       hold latency only.
     - ``test=deep``, ``test=workload``
     - pass
   * - 4
     - When every remaining distance is zero the process list is empty and no
       pass ends the iteration, so the job hangs.
     - high
     - With an empty process list the bucket manager ends the iteration at
       once and the best clean far point is the sample.
     - ``test_all_distances_zero`` in the model, ``test=edges`` (zero)
     - pass (model tests in CI, bench)
   * - 5
     - The distance field of a raw sweep is undefined, and zeros would make
       every far point zero.
     - medium
     - The root's first pass ignores the incoming distance and uses all ones.
     - Case files carry random distances in the sweep, in every bench run
     - pass
   * - 6
     - After a core reset in mid-load, the rest of the old load is taken as
       the next job's first records.
     - medium
     - With no job active, ``pt_in`` beats are accepted and discarded, and the
       sequencer must end the old loads before a new job starts.
     - ``test=reset_core``
     - pass


Review of the metal-only change
-------------------------------

The plan for the spare cells, the settable version and the later change of
STATUS.JOB_ERROR by metal alone was read by a reviewer who had no part in it,
with the requirements, the sign-off command's documentation and the released
design. The plan was fixed for each finding before any design work.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 26 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - A thirteenth bench run for JOB_ERROR breaks the design check, since
       the bench already has the twelve runs allowed within its 40 seconds.
     - high
     - The new cases go into the existing ``test=regs``, ``test=reset_cfg``
       and ``test=reset_core`` runs, within the same time.
     - Those runs on the base RTL (fail) and on the changed RTL (pass),
       runs/job_error_bench.rst
     - fail on the base, pass on the change, 12 of 12 runs
   * - 2
     - One configuration cannot describe both the base and the changed design.
       The rtl check fails against the RTL that it does not name, and a
       patched RTL that exists only in build/ fails the design check in a
       clean checkout.
     - high
     - After the change, design.json and the main configuration describe the
       changed design, the base's RTL is derived in build/, and the base is
       signed off as a variant.
     - The clean ``make signoff`` of release 1.3 and CI at its commit
     - configuration in place at c462e59, CI's design and bench steps pass at
       7e78e76; release 1.3 became a new layout of its own RTL (the load
       request repair changes two units), so its configuration has no base
       variant and no frozen table, and this case no longer arises; its
       clean ``make signoff`` of 1b494b7 passed sign-off (sixteenth pass)
   * - 3
     - Version 0x01 to 0x02 needs bit 9's tie-high and bit 8's tie-low, the
       halves with no load in the base, which synthesis removes. A constant
       version is folded into the read decode, with no input for a tie to
       drive.
     - high
     - The read multiplexer takes each version bit as a signal from
       ``fps_version_ties``, and both cells of every pair are kept and held
       against the resizer.
     - The count of the 16 version cells in the release 1.2 database, and the
       ID read of 0x02 in the gate-level bench of release 1.3
     - 16 cells in the placed database (floorplan check in CI) and in the
       routed final database of release 1.3's fourteenth pass (6_final), whose
       gate-level bench read the ID with version 0x02 and passed, 24 of 24;
       16 in the signed-off ECO database (its base-layer digest), whose
       gate-level bench passed 24 of 24 as well
   * - 4
     - The frozen check starts from the base that the same ``make signoff``
       has just rebuilt, so it proves the change against a rebuild and not
       against the released base layers.
     - medium
     - A committed digest of the release 1.2 base layers (every cell's name,
       master, place and orientation, fillers included), which every rebuild
       of the base must match.
     - The comparison in the release 1.3 run, and its failure on a base with
       one cell moved
     - fails on one moved cell (twelfth, fifteenth and sixteenth passes);
       release 1.3 is a new layout, so its own signed-off digest is
       committed and every rebuild is held to it (``BASE_DIGEST``); the
       clean rebuild of the sixteenth pass matched it
   * - 5
     - The selector's capacitance fix judged at global route. The miss shows
       only on extracted detailed wires, and the global-route repair already
       has a 20% margin, so removing the second route on that evidence would
       reopen the electrical check.
     - medium
     - The fix is judged by the ECO stage's electrical line after its first
       route of the block, and the second route stays until that line reads 0.
     - The ECO stage's electrical line in the release 1.2 record
     - after the first route of the 1.2 build: 0 pins over the capacitance
       limit (21 drivers buffered from 70%), but 4 over the slew limit, so
       the second route still ran; in release 1.3 the line read 0 over either
       limit, so the second route did not run (fifteenth and sixteenth passes)
