Avellino-FPS unit boundaries
============================

This note fixes what crosses each unit boundary inside ``avellino_fps`` and in
which cycle, so that every unit can be built and tested against its
neighbours. The top level (rtl/avellino_fps.sv) connects the units by these
names. All signals are on ``core_clk`` unless the unit is ``fps_reg_port``.
Every unit resets synchronously with the active-low ``rst_n`` of its domain.

Hold
----

``hold`` is a register output of ``fps_store_unit``. In a cycle with ``hold``
low, every stage from the lane read register to the splitter's last stage takes
the content of the stage before it, valid or not. In a cycle with ``hold`` high,
none of them changes. The selector and the bucket manager never stop.

The splitter sends beats only in cycles with ``hold`` low, at most two a cycle.
The store unit raises ``hold`` early enough that its queue never overflows.

Load unit and lanes
-------------------

The load unit drives the eight bank macros. ``bank_ce[b]``, ``bank_we[b]`` and
``bank_addr[b]`` go to the four lane macros of bank b, and ``lane_wdata[l]`` to
both macros of lane l. A write stores one row in all four lanes of a bank, with
zero in the lanes that have no record. Bits 127:104 of a stored word are zero.

The ``row_*`` outputs are registers that describe the row on the macros' read
data in the current cycle:

================== ==============================================================
Signal             Meaning
================== ==============================================================
``row_valid``      a row is on ``rd_data0`` or ``rd_data1`` of every lane
``row_bank``       the bank that holds it
``row_lane_valid`` per lane: the row has a record in that lane (lane 0 always)
``row_first``      first row of the pass
``row_last``       last row of the pass
``row_iter_last``  last row of the iteration's last pass
================== ==============================================================

In a cycle with ``hold`` low and ``row_valid`` high, every lane read register
takes the row. In a cycle with ``hold`` high the load unit keeps ``row_*``
unchanged and reads the same address of the same bank again, so that the read
data stays valid.

Bucket manager and load unit
----------------------------

Loads:

- ``ld_push`` (one cycle) with ``ld_count`` and ``ld_first`` adds a load to the
  load unit's queue. The bucket manager pushes in the cycle in which it loads
  the matching request into its ``ldreq_`` register, and only when ``ld_room``
  is high. The queue holds at least two loads, counting those whose requests
  still wait in the ``ldreq_`` register.
- ``ld_sent`` (one cycle) with ``ld_sent_count`` marks the transfer of a
  request on ``ldreq_``. Only then are the load's records owed at the port, so
  ``pt_in_tready`` opens for a load once its request has been transferred,
  never when it is queued.
- The load unit takes exactly ``ld_count`` records for each queued load, in
  order, and cuts them into chunks of 1,024. Record k of a chunk goes to lane
  ``k mod 4``, row ``k div 4``.
- For the load with ``ld_first``, the first record is given on ``first_rec``
  with a one-cycle ``first_rec_valid``, as soon as it is accepted.
- ``job_active`` low makes the load unit accept and discard every beat and
  empty its queue and banks.
- ``load_error`` is a sticky flag for a malformed load, cleared when
  ``job_active`` rises.

Passes:

- ``pass_start`` (one cycle) with ``pass_iter_last`` starts the pass over the
  oldest load that no pass has read yet. The load unit reads each chunk of that
  load as soon as its bank is full, one row a cycle while ``hold`` is low, and
  frees the bank after the chunk's last read. The markers ``row_first``,
  ``row_last`` and ``row_iter_last`` (``row_last`` and ``pass_iter_last``) are
  set on the matching rows.
- ``pass_reading`` is high from ``pass_start`` until the lanes have taken the
  pass's last row.
- The bucket manager gives ``pass_start`` only when the previous pass has ended
  (``stats_valid`` seen), and holds the ``cfg_*`` pass settings from before
  ``pass_start`` until the pass's ``stats_valid``.

Pass settings (bucket manager to lanes and splitter):

=================== ================================================================
Signal              Meaning
=================== ================================================================
``cfg_ref_count``   pending references to apply, 0 to R
``cfg_refs``        reference r in bits 48r+47:48r (x, y, z)
``cfg_first_pass``  root's first pass: the read register replaces ``dist`` by all ones
``cfg_split_en``    the pass splits
``cfg_split_axis``  0 x, 1 y, 2 z
``cfg_split_value`` signed; side is left when ``coord < cfg_split_value``
``cfg_left_num``    ``tdest`` of left beats
``cfg_right_num``   ``tdest`` of right beats (the bucket itself)
=================== ================================================================

Lanes and selector
------------------

Each lane presents the row in its last distance-unit stage:

- ``sel_row`` is high for exactly one cycle per row, the cycle in which the row
  entered that stage. A row that waits there under ``hold`` is not presented
  again.
- ``sel_valid`` says that the lane has a record in that row, with ``sel_rec``
  (new distance) and ``sel_side`` (1 for left).
- ``sel_last`` and ``sel_iter_last`` are the row markers. The selector reads
  them from lane 0.

All four lanes present a row in the same cycle.

Lanes and splitter
------------------

The lane output register presents ``out_row``, ``out_valid``, ``out_rec``,
``out_side`` and ``out_last``. The splitter takes the row in a cycle with
``hold`` low and ``out_row`` high.

Selector and bucket manager
---------------------------

============================ ======== =========================================================
Signal                       Dir      Meaning
============================ ======== =========================================================
``iter_start``               to sel   one cycle: start of an iteration, load the iteration
                                      maximum with ``seed_rec`` if ``seed_valid``, else empty.
                                      Given before any row of the iteration reaches the selector.
``iter_empty``               to sel   one cycle: the iteration has no pass, select now
``last_sample``              to sel   level: the next sample selected is the job's last
``far_valid``                to BM    one cycle, after the pass's last row is folded in:
                                      ``left_far``/``right_far`` with their valid bits (child
                                      had records). The child maxima then restart empty.
``sample_valid``             to BM    one cycle, when a sample enters the ``smp_`` skid buffer:
                                      sample 0 (from ``first_rec``, distance all ones), or an
                                      iteration's maximum after ``sel_iter_last`` or
                                      ``iter_empty``. ``sample_rec`` holds it.
``smp_room``                 to BM    the skid buffer has a free place for one more sample
``smp_empty``                to BM    no sample is in the selector or its skid buffer; the
                                      job ends only then
============================ ======== =========================================================

The sample enters the skid buffer at most 7 cycles after ``sel_row`` of the
iteration's last row, so that ``smp_valid`` rises within 8. The bucket manager
gives ``iter_start`` only with ``smp_room`` high, and ``pass_iter_last`` is low on
the root's first pass when K = 1, so that no second sample is selected.

Splitter, store unit and bucket manager
---------------------------------------

``beat0_*`` and ``beat1_*`` are store beats. In a cycle with both valid, beat 0
is the earlier. ``*_data`` holds record j in bits 104j+103:104j, ``*_count``
is 1 to 4, ``*_dest`` is the child number and ``*_last`` marks the last beat of
the pass.

``stats_valid`` is one cycle, after the pass's last beat has been sent. It comes
with the counts, sums (x in bits 35:0, y in 71:36, z in 107:72), low bounds and
high bounds (x in 15:0, y in 31:16, z in 47:32) of both children. The
accumulators then restart. A child with count 0 has no meaningful bounds.

``out_empty`` from the store unit is high when the queue and the ``pt_out``
skid buffer hold no beat.

Job control and bucket manager
------------------------------

``job_start`` is one cycle with ``job_points``, ``job_samples`` and
``job_height``. The bucket manager ignores it while a job runs and then gives
``job_ignored`` for one cycle. ``job_busy`` is high from the start to the end of
a job, ``job_end`` is one cycle at its end, and ``job_samples_sent`` counts the
samples selected by the current or last job. ``job_active`` to the load unit is
``job_busy``, and ``job_start`` goes to the load unit too, because a ``pt_in``
beat taken in that cycle belongs to the job.

The status word from the core (``sts_data``) is:

======== ==================================================
Bits     Field
======== ==================================================
0        job running
4:1      jobs ended, modulo 16
8:5      starts ignored, modulo 16
9        load error of the current or last job
29:10    samples selected by the current or last job
31:30    zero
======== ==================================================

Divider
-------

``start`` (one cycle) with a signed 36-bit ``dividend`` and a positive 21-bit
``divisor`` computes ``floor(dividend / divisor)`` into ``quotient`` (16 bits,
signed), with ``done`` for one cycle at most 20 cycles later. ``busy`` is high
in between.
