Avellino-FPS interface
======================

This note gives what is seen at the ports and registers of ``avellino_fps``,
with every rule that a test of the block needs. The algorithm and the meaning of
the samples are in the Avellino-FPS specification.

Ports
-----

========================= ===== ========= ===== =====================================================
Port                      Dir   Width     Clock Meaning
========================= ===== ========= ===== =====================================================
``core_clk``              in    1               engine clock, 1.0 GHz
``core_rst_n``            in    1         async core reset, active low, at least 16 cycles
``cfg_clk``               in    1               register port clock, 200 MHz
``cfg_rst_n``             in    1         async register port reset, active low, at least 16 cycles
``pt_in_tvalid``          in    1         core  load stream
``pt_in_tdata``           in    512       core  up to four records, record j in bits 128j+127:128j
``pt_in_tkeep``           in    64        core  16-byte groups, one per valid record, packed from j = 0
``pt_in_tlast``           in    1         core  last beat of a load
``pt_in_tready``          out   1         core  registered
``pt_out_tvalid``         out   1         core  store stream, from a register
``pt_out_tdata``          out   512       core  up to four records, reserved bits zero
``pt_out_tkeep``          out   64        core  16-byte groups, one per valid record, packed from j = 0
``pt_out_tlast``          out   1         core  last beat of a pass
``pt_out_tdest``          out   8         core  child bucket number of every record in the beat
``pt_out_tready``         in    1         core
``ldreq_valid``           out   1         core  load request, from a register
``ldreq_data``            out   64        core  see below
``ldreq_ready``           in    1         core
``smp_valid``             out   1         core  sample, from a register
``smp_data``              out   64        core  see below
``smp_ready``             in    1         core
``reg_req``               in    1         cfg   register access request
``reg_wr``                in    1         cfg   1 for a write
``reg_addr``              in    8         cfg   byte address, bits 1:0 ignored
``reg_wdata``             in    32        cfg   write data
``reg_ack``               out   1         cfg   acknowledge, one cycle, from a register
``reg_rdata``             out   32        cfg   read data, valid with ``reg_ack``
``scan_en``               in    1               scan shift enable, 0 in functional mode
``scan_in``               in    16              scan chain inputs
``scan_out``              out   16              scan chain outputs
========================= ===== ========= ===== =====================================================

Streams
-------

All four streams follow the AXI4-Stream transfer rule: a transfer happens in a
cycle with valid and ready both high, and once valid is high the sender holds
the beat until it is taken. Every valid that the block drives comes from a
register, every ready that it drives is registered, and each stream has a
two-entry skid buffer at the edge. Any ready may stay low for any number of
cycles, which only delays the engine, except that ``pt_out_tready`` must not
wait for a transfer on ``pt_in``.

Load stream (``pt_in_``)
~~~~~~~~~~~~~~~~~~~~~~~~

A load answers one load request. It carries exactly the requested count of
records, in beats of one to four records each, in any mix. A valid record j of a
beat has ``tkeep[16j+15:16j]`` all ones. Records are packed from j = 0, so the
valid groups of ``tkeep`` form a prefix. The last beat of a load has ``tlast``
set. Bits 127:104 of each record are ignored.

- Loads arrive in the order of their requests. A load may start before the
  previous one has been processed and may follow it with no gap.
- A beat whose ``tkeep`` is not a prefix of whole 16-byte groups or has no
  valid record, a load with too many or too few records, ``tlast`` on a beat
  that is not the load's last, or no ``tlast`` on its last beat, sets
  ``STATUS.LOAD_ERROR``. The engine still counts records against the requested
  count and ignores ``tlast`` for its own sequencing. A beat with no valid
  record adds none. Extra records show in the beat that completes the count,
  which then carries records left over or no ``tlast``. Records after a beat
  with ``tlast`` are taken as the next load's.
- While no job is active, beats are accepted and discarded. A job is active
  from its start in the core, one command handshake after START, until its
  end, so a beat offered before the job's first load request can be discarded.
- A load is outstanding from the transfer of its request on ``ldreq_`` until
  its last record is taken.
- During a job, ``pt_in_tready`` is low when no requested load is outstanding
  or when both banks are full. It is also low for one cycle after a beat is
  taken while four or fewer records of the outstanding loads are still to come,
  so a load of whole four-record beats is taken without a gap.
- While the core is in reset, ``pt_in_tready`` is low. The core's reset takes
  three cycles to reach its units (two synchronizer flops and a registered copy
  for each unit), so the stream outputs are cleared from the fourth rising
  ``core_clk`` edge after ``core_rst_n`` falls, and the core leaves reset
  on the fourth edge after it rises.

Store stream (``pt_out_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beat carries one to four records of one child bucket, named by ``tdest``,
packed from j = 0 and marked by ``tkeep``. A beat of a pass carries four records
except the last beat of each child in that pass. ``tlast`` marks the last beat
of each pass. The order of beats is given in the specification under "Store
beats".

Load requests (``ldreq_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ================================================================
Bits         Field
============ ================================================================
7:0          bucket number
27:8         record count of the bucket, 1 to 2^20 - 1
47:28        iteration number (1 for the root's first load, then k for the
             loads that produce sample k)
63:48        zero
============ ================================================================

Samples (``smp_``)
~~~~~~~~~~~~~~~~~~

============ ================================================================
Bits         Field
============ ================================================================
19:0         index of the sampled point
55:20        its squared distance to the nearest earlier sample, 2^36 - 1
             for sample 0
56           last sample of the job
63:57        zero
============ ================================================================

Ordering between streams
~~~~~~~~~~~~~~~~~~~~~~~~

- A load request for bucket b is never sent while a store beat of the previous
  iteration is still waiting to be accepted on ``pt_out``. The sequencer can
  therefore answer a request from what it has stored under ``tdest`` b.
- The sequencer streams a bucket's records in the order in which they left on
  ``pt_out``, and the root's records in sweep order.
- A load request of iteration k + 1 is sent only after sample k has been
  selected. Sample k may still wait on ``smp_ready``. The engine holds at most
  two samples, and starts no iteration while both places are taken.

Register port
-------------

A register access is a request/acknowledge transfer on ``cfg_clk``. The host
raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` is high. The port samples a request in a cycle in which
``reg_req`` is high and ``reg_ack`` is low, and raises ``reg_ack`` for exactly
one cycle in the next cycle, with ``reg_rdata`` valid for a read. The host may
present the next request in the cycle after the acknowledge, so back-to-back
accesses take two cycles each. ``reg_rdata`` is zero outside an acknowledge of a
read. The reset synchronizer delays ``cfg_rst_n`` by two cycles at both edges.
The port's logic is in reset from the second rising ``cfg_clk`` edge after the
pin falls, so ``reg_ack`` is low from the third edge. The first cycle after the
reset begins at the second edge after the pin rises, and a request held across
the reset is sampled in that cycle and acknowledged at the third edge.

Registers
~~~~~~~~~

======== ============== ====== ===============================================================
Address  Name           Access Content
======== ============== ====== ===============================================================
0x00     ID             RO     bits 31:16 0x4650, bits 15:8 version 0x02, bits 7:0 R
0x04     CTRL           WO     bit 0 START: write 1 to start a job; bit 1 CLEAR: write 1 to
                               clear DONE, LOST, REFUSED, JOB_ERROR. Reads as zero.
0x08     STATUS         RO     see below
0x0C     NUM_POINTS     RW     bits 19:0 N, reset 0
0x10     NUM_SAMPLES    RW     bits 19:0 K, reset 0
0x14     HEIGHT         RW     bits 3:0 H, reset 0
0x18     SAMPLES_SENT   RO     bits 19:0 samples selected by the current or last job, from the
                               core's status
other    (none)         none   reads as zero, writes ignored, always acknowledged
======== ============== ====== ===============================================================

Unused bits read as zero and writes to them are ignored. The registers are
32-bit words and ``reg_addr[1:0]`` is not decoded, so any address within a word
selects that word's register (0x05 is CTRL), and "other" means the words above
0x18.

The version field reads 0x02 since STATUS.JOB_ERROR was added, and 0x01 before.
Each of its bits is a metal connection to one cell of a tie-high and tie-low
pair in ``fps_version_ties``, so that a later version needs a change of metal
only.

========= ================ ==================================================================
Bit       Name             Meaning
========= ================ ==================================================================
0         BUSY             a start is pending or the core reports a job running
1         DONE             sticky: a job has ended since the last CLEAR
2         LOST             sticky: a pending start was dropped by a core reset
3         REFUSED          sticky: a START was refused
4         CORE_RESET       the core is in reset (live, synchronized)
5         LOAD_ERROR       the current or last job saw a malformed load (from the core)
6         JOB_ERROR        sticky: a job that ended since the last CLEAR saw a malformed load
========= ================ ==================================================================

Starting a job
~~~~~~~~~~~~~~

A write of 1 to CTRL.START starts a job with the current NUM_POINTS, NUM_SAMPLES
and HEIGHT, which are copied into the command at that moment. It is refused,
with REFUSED set and nothing sent, when BUSY or CORE_RESET is set, when N is 0,
when K is 0 or above N, or when H is above 8.

A started job sets BUSY at once. BUSY clears when the core's status reports that
job ended, and DONE is then set. BUSY falls and DONE rises at most 48 core
cycles and one status handshake after the job's last transfer on ``smp_`` or
``pt_out``, because the core ends the job only once its last pass has split the
bucket, with two serial divisions of 17 cycles each and the writes of the
children's records. For a job started through this port, BUSY falls
and DONE rises at the same ``cfg_clk`` edge, so a START sampled in the cycle
before that edge is refused. SAMPLES_SENT follows the core's count with the
delay of the status handshake, a few hundred nanoseconds at most.

Load errors
~~~~~~~~~~~

The core keeps a load-error flag, which it sets on a malformed load during a
job and clears when the next job starts. A core reset clears it too.
LOAD_ERROR shows the flag as of the last status transfer. JOB_ERROR is set with
DONE, by the status transfer that reports a job's end, when that word carries
the flag. It then stays set until a CLEAR or a register port reset, and keeps
the error after the next job has started. JOB_ERROR never reads 1 while DONE
reads 0.

The port sends no START to the core before it has taken the word that reports
the previous job's end, so the flag in that word belongs to the job that ended.
After a register port reset this holds too, because ``core_clk`` runs whenever
``cfg_clk`` does, so the first status transfer is taken in the third cycle after
the reset, and a START that is not refused needs two parameter writes first.

Requests that meet
~~~~~~~~~~~~~~~~~~

Cycles below are ``cfg_clk`` cycles. A CLEAR acts at the end of the cycle in
which the port samples the write. A job end sets DONE and JOB_ERROR at the end
of the cycle after the port takes the status word that reports it. A read
returns the flags as they stand in the cycle in which the port samples it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to NUM_POINTS, NUM_SAMPLES or HEIGHT while a job runs
     - Takes effect at the next START. The running job keeps the values that it
       started with.
   * - START while BUSY
     - Refused, REFUSED set, the running job is not affected.
   * - START while the core is in reset
     - Refused, REFUSED set.
   * - Core reset while a start is pending
     - The start is dropped, LOST set, BUSY cleared.
   * - Core reset while a job runs
     - The job is abandoned. BUSY clears with the next status, DONE is not set.
   * - JOB_ERROR across a core reset
     - The abandoned job sets neither DONE nor JOB_ERROR. A JOB_ERROR already set
       stays set. A job that ends just before the reset sets DONE and JOB_ERROR as
       usual only if the port sees its end before it sees the reset. LOAD_ERROR
       keeps the core's flag from before the reset until the first status transfer
       after it, which clears it.
   * - Access in the first cycle after a core reset
     - This is the first cycle after the core leaves reset, on the fourth
       ``core_clk`` edge after ``core_rst_n`` rises. ID reads as always. CORE_RESET
       can still read 1, because the port sees the end of the reset through its own
       synchronizer. DONE, LOST, REFUSED and JOB_ERROR read as at the end of the
       reset. BUSY, LOAD_ERROR and SAMPLES_SENT show the last status word from
       before the reset until the first transfer after it, and BUSY can read 1 for
       an abandoned job. SAMPLES_SENT reads 0 from the first status transfer after
       a core reset.
   * - Register port reset while a job runs
     - The job runs to its end. A job that ends while the port is in reset may
       or may not set DONE and JOB_ERROR, and BUSY can show it running until the
       second status transfer after the reset. A job that ends later sets both
       as usual.
   * - JOB_ERROR across a register port reset
     - The reset clears JOB_ERROR with DONE, and no access is acknowledged during
       it. After the reset JOB_ERROR is set as DONE is. For a job started before
       the reset, or by a START in flight at it, the flag covers its loads from
       before the reset too, and BUSY can read 0 one cycle before DONE and
       JOB_ERROR are set.
   * - Access in the first cycle after a port reset
     - This is the cycle that begins at the second ``cfg_clk`` edge after
       ``cfg_rst_n`` rises. ID reads 0x465002 in bits 31:8 and R in bits 7:0.
       STATUS reads 0, even while a job runs or the core is in reset. CORE_RESET
       shows the core from the third cycle, and BUSY and LOAD_ERROR from the first
       status transfer.
   * - Register port reset with a START in flight
     - The start may or may not reach the core. If it does, the job runs, and BUSY
       shows it from the first status transfer that follows its start. A START
       accepted before that transfer is ignored by the core and then reported as
       REFUSED.
   * - START and CLEAR in one write
     - CLEAR acts first, then START (so REFUSED may be set again).
   * - CLEAR and a job end in the same cycle
     - The job end wins. DONE reads 1 afterwards, and JOB_ERROR reads 1 if the word
       that reports the end carries the load-error flag and 0 if not.
   * - CLEAR one cycle before a job end
     - The CLEAR acts first and the job end sets the flags in the next cycle. The
       outcome is that of the same cycle.
   * - CLEAR one cycle after a job end
     - The job end sets DONE, and JOB_ERROR if the word carries the flag. The CLEAR
       clears both at the end of the next cycle. They read 0 afterwards, and no
       read can see them set, because the CLEAR is the first access sampled after
       the set.
   * - Load request for bucket b and a store beat of b still outstanding
     - The request waits until every store beat of the previous iteration has been
       accepted on ``pt_out``.
   * - ``pt_in`` beat with no load outstanding
     - During a job, held off (``tready`` low). With no job, accepted and
       discarded.
   * - Backpressure on ``pt_out``
     - The array holds, the sample still leaves on time.
   * - Backpressure on ``smp_``
     - At most two samples wait. The engine starts no further iteration, and sends
       no job's first load request, until a sample place is free.
   * - Backpressure on ``ldreq_``
     - The request waits; the engine waits for its load.
