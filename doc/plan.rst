Avellino-FPS specification
==========================

Avellino-FPS is the farthest point sampling engine of the perception SoC. It
thins each lidar sweep to K samples by bucket-based farthest point sampling and
builds the KD-tree of the sweep while it samples, as described in "FuseFPS:
Accelerating Farthest Point Sampling with Fusing KD-tree Construction for Point
Clouds" (sections "Sampling-driven KD-tree Construction Algorithm" and "FuseFPS
Accelerator Design"). The points themselves stay in SoC memory. A perception
sequencer streams a bucket's points in on request, and the engine streams them
back with updated distances, sorted into the child buckets.

R, the number of pending references that a pass applies, is a parameter of the
top from 1 to 3. The trial synthesis set it to 1, the size nearest the planned
cell count (run record "Trial synthesis and the choice of R").

The block is one flat ASAP7 level, ``avellino_fps``, clocked by ``core_clk`` at
1.0 GHz (SS corner) and by ``cfg_clk`` at 200 MHz for the register port. It
holds ten SRAM macros and about 50,000 placed cells. The ports and registers are
specified in the Avellino-FPS interface note.

Data formats
------------

Point record
~~~~~~~~~~~~

A point record has 128 bits. The engine keeps bits 103:0 and writes zero to the
reserved bits.

=========== ======== ============================================================
Bits        Field    Meaning
=========== ======== ============================================================
15:0        x        signed, 4 mm per LSB
31:16       y        signed, 4 mm per LSB
47:32       z        signed, 4 mm per LSB
67:48       index    point number in the sweep, unique within a job
103:68      dist     unsigned squared distance to the nearest sample, in LSB^2
127:104     reserved ignored on input, zero on output
=========== ======== ============================================================

The squared distance between points p and q is
``(p.x-q.x)^2 + (p.y-q.y)^2 + (p.z-q.z)^2``, computed exactly. Each difference
has 17 bits, each square at most 2^32, so the sum fits in 34 bits and the
36-bit field never saturates.

The ``dist`` field that arrives with the root's first load is ignored, because a
new sweep has no distances yet. That pass takes all ones (2^36 - 1) as the old
distance of every record. Later loads return the records that the engine stored,
with their distances.

Record order
~~~~~~~~~~~~

Record a is greater than record b when ``a.dist > b.dist``, or when the
distances are equal and ``a.index < b.index``. Every maximum in the engine
(child far points, the best clean far point, the iteration maximum) uses this
order, so ties always go to the lower index. If two records compare equal (the
same distance and index, which a valid job never has), the one seen first is
kept, and within a row the lower lane counts as seen first.

Bucket record
~~~~~~~~~~~~~

The bucket table holds 256 bucket records, one per row, split over two 256x256
macros by writer, because the macros have no write mask. The table is internal,
so the format is given for reference only.

======= ===================== ==================================================
Macro   Bits                  Field
======= ===================== ==================================================
low     15:0, 31:16, 47:32    box low bound of x, y, z
low     63:48, 79:64, 95:80   box high bound of x, y, z
low     131:96, 167:132,      sums of x, y, z (36 bits each, signed)
        203:168
low     224:204               count (21 bits)
low     228:225               height
low     229                   live
low     231:230               split axis (0 x, 1 y, 2 z)
low     247:232               split value (signed)
high    103:0                 far point, a whole 104-bit record
high    151:104, 199:152,     pending references 0, 1 and 2 (x, y, z)
        247:200
high    249:248               pending reference count
======= ===================== ==================================================

The low macro is written at the end of a pass, once the divider has produced the
split values. The high macro is written at the end of a pass and by the prune
scan. Unused bits are written as zero.

Job
---

A job is started from the register port with the point count N (1 to 2^20 - 1),
the sample count K (1 to N) and the height limit H (0 to 8). A start with a
value outside these ranges is refused. The job produces K samples on ``smp_``,
each a point of the sweep.

At the start, bucket 0 is the root. It holds all N points, height 0, and it has
no box, no split value and no far point yet. Every other bucket number is free.
The engine sends one load request for bucket 0 with count N. The first record of
that load is sample 0, which is sent on ``smp_`` with distance 2^36 - 1. The
root's first pass applies sample 0 to every record and gathers the root's box,
sums, count and far point. It does not split. Its iteration maximum is sample 1.

Each following iteration k (k = 2 to K - 1) takes sample k - 1 as the new
reference point and runs three phases: the prune scan, the passes, and the
selection of sample k. The job ends when sample K - 1 has been accepted on ``smp_``, the last pass
has ended, its children are written to the table, and ``pt_out`` has accepted
every beat. With K = 1 the root's first pass still runs, so that the
sequencer gets the load back, and no further sample is sent. Sample 0 then
carries the last flag.

Prune scan
~~~~~~~~~~

The scan visits every live bucket in ascending bucket number. For bucket b with
box [lo, hi] and sample s, the box distance is the squared distance from s to
the nearest point of the box::

    e_a = lo_a - s_a   if s_a < lo_a
          s_a - hi_a   if s_a > hi_a
          0            otherwise,          for a in x, y, z
    box_dist = e_x^2 + e_y^2 + e_z^2

If ``box_dist < far.dist`` (strictly), s is appended to b's pending list. No
point of b can be nearer to s than its box, so a bucket that is skipped keeps
exact distances.

After the scan, a bucket is clean when its pending list is empty and dirty
otherwise. The best clean far point is the greatest far point (by the record
order) over the clean buckets. It may not exist, when every live bucket is dirty.
The process list of the iteration holds, in ascending bucket number, every dirty
bucket whose pending list is full (R entries), or whose far point is greater
than or equal in distance to the best clean far point (``far.dist >=
best.dist``), or every dirty bucket if there is no clean bucket. A dirty bucket
that is left off the list keeps its pending references, and its stored far
point stays an upper bound of its records' distances.

The process list is fixed once the scan has ended. It does not depend on the
timing of the passes, so the load requests of an iteration can be sent ahead.

The scan starts only when every child row of the previous iteration's passes has
been written to both table macros, including its split value.

Passes
~~~~~~

For each bucket on the process list, in ascending order, the engine sends one
load request (bucket number and count), and the sequencer streams that bucket's
records in. The pass applies every pending reference of the bucket (at most R)
to every record::

    new_dist = min(old_dist, |p - ref_0|^2, ..., |p - ref_(n-1)|^2)

A bucket whose height is below H, on any pass but the root's first, is split by
the same pass at its stored split value on its stored split axis. A record goes
to the left child when ``coord[axis] < split_value`` (signed compare) and to the
right child otherwise. Otherwise every record goes to the right child, which is
the bucket itself.

- The right child keeps the bucket's number b.
- The left child takes the lowest free bucket number f, reserved at the start
  of the pass. If no record went left, f is released at the end of the pass
  and no row is written for it.
- The right child always holds the largest coordinate of the split axis, which
  is never below the floor of the mean, so the right child is never empty.

Each updated record leaves on ``pt_out`` with its child's number in ``tdest``.
At the end of the pass each child's box, sums, count, far point and height are
written to its row, and its pending list is cleared. The height of a child of a
split pass is the bucket's height plus 1. A bucket that was not split keeps its
height. For each child whose height is below H, the divider computes the split
axis and split value before the row is written:

- The split axis is the axis with the largest ``hi - lo``, ties to x, then y.
- The split value is ``floor(sum / count)`` on that axis, rounded toward minus
  infinity. It always fits in 16 signed bits.

A pass starts only once its bucket's row holds its split value, which the order
above gives, because a child is written only after its division.

The bucket numbers in use never exceed 256. At most 2^H buckets are live, and a
bucket that splits has a height below H, so a free number exists whenever a
pass splits. A split pass whose left child is empty still raises the right
child's height by one, so a bucket that can't be divided climbs one level per
pass until it reaches H. Child rows at height H store zero as split axis and
value.

Selection
~~~~~~~~~

The sample of iteration k is the greatest record, by the record order, of the
best clean far point and every record that a pass of the iteration produced. It
is sent on ``smp_`` at most 8 cycles after the iteration's last record leaves the
distance array. A record's distance is the one after the pass, and sample k
carries it in ``smp_data``.

When the process list is empty, no record passes, and the sample is the best
clean far point. The engine sends it without a load. This happens only when
every remaining distance is zero, for example when K exceeds the number of
distinct points, because the previous sample's own bucket otherwise qualifies.

The best clean far point counts as seen before every record of the passes.
Among clean buckets of equal far points, the lowest bucket number wins. Both
rules matter only for a job that repeats an index.

Chunks and the point banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A bucket's records are passed in chunks of 1,024 records, the last chunk holding
the rest. Record k of a chunk (k counted from 0 within the chunk) is written to
lane ``k mod 4``, row ``k div 4`` of a bank. The child statistics, the running
maxima and the partial store beats carry across the chunks of one bucket, so a
bucket of 4,096 records is one pass of four chunks.

Two banks of 1,024 records alternate. The load unit fills one while the pass
reads the other, one row of four records a cycle each way, so a full bank takes
256 cycles and a bank swap costs no cycle.

Store beats
~~~~~~~~~~~

The splitter collects the records of each child in arrival order, row by row
and lane by lane. It sends a store beat of four records as soon as a child has
four. When a row completes a beat for both children, the left child's beat goes
first. At the end of the pass the left child's remaining records (one to three)
go out as one beat, then the right child's. ``tlast`` is set on the last beat of
the pass. A beat has one ``tdest``, so a split pass of n records sends at most
``ceil(n / 4) + 1`` beats.

Throughput figure
~~~~~~~~~~~~~~~~~

``pass_cycles`` is measured in the workload run on the root's split pass (N =
16,384, 16 full banks), with ``pt_in`` offered one beat a cycle and ``pt_out``
never stalled. It is the number of cycles from the first to the last accepted
``pt_in`` beat of that load, plus one, divided by 16 and rounded up. Loading and
reading are locked together by the bank ping-pong, so it is the array's cycles
per full bank. The goal is at most 256.

Ordering rules
~~~~~~~~~~~~~~

- Load requests leave in the order of the passes, and the records of each load
  arrive in request order. A load of bucket b streams the records that the last
  pass stored under ``tdest`` b, in the order in which they were stored. The
  root's first load streams the sweep.
- The first load request of an iteration waits until ``pt_out`` has accepted
  every beat of the iteration before. So a request for a bucket always follows
  that bucket's last store beat.
- Samples leave in order. Sample k is selected before any load request of
  iteration k + 1 is sent, and may still wait on ``smp_ready`` then.
- Every output is a function of the job's parameters and the sweep only. Stalls
  on any stream change when things happen, never what is sent.

Units and pipeline
------------------

============================ =================================================== =========
Unit                         Content                                             Clock
============================ =================================================== =========
``fps_load_unit``            ``pt_in`` skid buffer, realignment, load queue,     core
                             bank writes and bank reads for the passes
``fps_sram_256x128`` x 8     bank b, lane l: one record per lane per row         core
``fps_lane`` x 4             bank read mux, read register, split side, R         core
                             distance units, lane output register
``fps_distance_unit`` x 4R   three differences, three squares, sum, minimum,     core
                             in three stages
``fps_selector``             lane max tree, child and iteration maxima,          core
                             ``smp_`` register
``fps_splitter``             left/right compaction, child sums, bounds, counts   core
``fps_divider``              serial signed floor division, 20 cycles at most     core
``fps_store_unit``           output queue, hold, ``pt_out`` register             core
``fps_bucket_manager``       table access, prune scan, process list, free list,  core
                             pass sequencing, ``ldreq_`` register
``fps_sram_256x256`` x 2     bucket table, low and high                          core
``fps_job_control``          core side of the command and status handshakes      core
``fps_reg_port``             registers, cfg side of the handshakes               cfg
``fps_clock_gate``           the kit's integrated clock gate                     both
``fps_sync``                 two-flop synchronizer                               both
``fps_reset_sync``           reset synchronizer                                  both
``fps_register_copy``        register copy kept apart by synthesis               core
``fps_version_ties``         a tie-high and a tie-low cell for each bit of the   cfg
                             ID register's version field
============================ =================================================== =========

Row pipeline
~~~~~~~~~~~~

A pass reads one row of the bank each cycle, one record per lane. The stages
are the SRAM read, the read register, three stages for each distance unit
(absolute differences, squares compressed to two rows, final sum and minimum),
and the lane output register, followed by the splitter. A record reaches the lane output
register 3R + 3 cycles after its read, 6 cycles with R = 1.

- The read register takes the selected bank's row. On the root's first pass it
  replaces ``dist`` by all ones. It also computes the split side.
- Distance unit r applies pending reference r when r is below the bucket's
  pending count, and passes the record unchanged otherwise. The latency is the
  same either way.
- Row markers travel with each row: first row of the pass, last row of the
  pass, and last row of the iteration. Every row holds a record in lane 0,
  because records fill lanes from 0.

The store unit raises ``hold`` from the occupancy of its output queue, one cycle
after the occupancy crosses its threshold, and ``hold`` is a register output,
replicated per lane. While ``hold`` is high, no stage from the read register to
the splitter loads, and the bank re-reads its last row so that the SRAM output
stays valid. The queue holds the beats that arrive while the hold takes effect.
Backpressure on ``pt_out`` fills the queue and so raises the hold.

The lane max tree takes each row from the last distance-unit stage once, in the
cycle that the row enters that stage, whatever ``hold`` does afterwards. A hold
on the store path therefore never delays the sample, and a row that waits under
a hold is never counted twice.

Passes do not overlap in the array. The bucket manager starts the next pass once
the splitter has finished the previous one and handed over the child
statistics. The load unit may fill the free bank with the next pass's first
chunk meanwhile.

The pass end leaves its idle state in the cycle after ``stats_valid``, because
the far points always arrive first. A hold only stops the pipeline, and every
sequencer waits for events rather than for a phase of the clock, so one more
cycle of backpressure on ``pt_out`` delays each later transfer by at most one
cycle and brings none forward.

Clock gating
~~~~~~~~~~~~

Each pipeline stage of each lane sits behind its own clock gate, enabled by the
registered valid of the stage before it and the inverse of ``hold``. Idle lanes
and partial rows therefore keep their operands. Valid bits, state machines and
synchronizers are the only free-running registers. In ``shift`` mode every clock
gate is opened by ``scan_en``.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything but the register port, which ``cfg_clk`` clocks
alone. The two clocks are asynchronous, at any phase, but the crossings need
``core_clk`` to run at more than 4 and less than 15 times the frequency of
``cfg_clk`` (5 at 1.0 GHz and 200 MHz), and ``core_clk`` must not stop while
``cfg_clk`` runs. The bounds come from three cases:

- A register port reset clears the command parameters together with
  ``cmd_req``, as early as one ``cfg_clk`` cycle after the request rose. The core
  copies them two to three ``core_clk`` cycles after the rise, or four when its
  first synchronizer stage resolves late, so four core cycles must fit in one
  ``cfg_clk`` cycle. Otherwise the core can start a job with N = 0, whose root
  request carries count 0 and which never ends.
- The port sees the core's reset state one core cycle ahead of the units. With
  ``core_clk`` at half the frequency of ``cfg_clk`` or slower, a START written as
  soon as CORE_RESET reads 0 can raise ``cmd_req`` while the core's request
  detector is still in reset, which then takes the request as already seen. The
  START is neither run nor refused. The lower bound covers this case.
- The shortest core reset, 16 ``core_clk`` cycles, reaches the port's
  synchronizer as 15 cycles when the core's first synchronizer stage resolves
  late at its start, and must span a ``cfg_clk`` edge for the port to see it. A
  shorter pulse can be missed, and a START that the core took just before it
  then stays pending, with BUSY set and LOST clear.

Commands cross to the core by a four-phase handshake. The register port raises
``cmd_req`` with the parameters held, the core synchronizes it, starts the job
on its rising edge and raises ``cmd_ack``, which the register port synchronizes
before it drops the request. Status crosses the other way by the same handshake,
repeated continuously, with the status word held while the request is up.

Each reset pin is asynchronous at the pin and synchronized in its own domain by
two flops, and every register uses the synchronized reset synchronously. A reset
must be held for at least 16 cycles of its own clock.

In the core, the synchronized reset is registered once more for each unit (the
job control, the load unit, each lane, the selector, the splitter, the store
unit and the bucket manager). Each copy is placed among its unit's registers,
so the reset has a whole cycle to spread within a unit, and every unit enters
and leaves reset on the same edge. A single flop driving every resettable
register of the die missed setup at SS by 42 ps on the routed block. The
register port still synchronizes the core's reset state from the synchronizer's
output, one core cycle ahead of the units, which the lower bound on the clock
ratio covers.

Reset of the core alone (``core_rst_n``):

- The job in progress is abandoned. Every queue, the table's live vector and
  every stream output are cleared. The macros keep their contents, which are
  never read before they are written again.
- While the core is in reset, ``pt_in_tready`` is low and ``pt_out_tvalid``,
  ``ldreq_valid`` and ``smp_valid`` are low.
- The core's reset state is synchronized into ``cfg_clk``. While it is seen, the
  register port drops a pending command, sets ``STATUS.LOST``, and refuses a
  start.
- The core's request detector leaves reset in the state "request seen", so a
  request that is still up when the reset ends is never taken as a new command.
- After the reset, with no job active, ``pt_in`` accepts and discards beats. The
  sequencer must finish or cancel every load of the abandoned job before
  software starts a new job, because a stream carries no job identifier.

Reset of the register port alone (``cfg_rst_n``):

- The registers return to their reset values and a start in flight is
  forgotten. A job that the core has already started runs to its end, and
  ``STATUS.BUSY`` follows the core's status again after the next status
  transfer.
- While the register port is in reset, ``reg_ack`` is low and no request is
  acknowledged.
- After the reset, the register port waits for ``cmd_ack`` to fall before it
  raises a new request.

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. Sixteen
chains are stitched after global placement. The ``cfg_clk`` registers form one
chain of their own and the ``core_clk`` registers are balanced over the other
15, so no chain changes clock. Within ``core_clk`` the registers are ordered by
clock net and, within a net, by place, so that a chain seldom passes between two
clock gates' subtrees, whose arrivals can differ by 100 ps and would each need
hold buffers. The kit's scan flop has only an inverted output, so chains invert.
The scan ports are declared in the RTL and ``scan_out`` is tied low until
insertion.

Clock tree
----------

We build each tree with the tool, BUFx12 throughout, with double spacing on the
trunks. A leaf drives at most 12 sinks within 15 um, which keeps the slew at the
clock pins under 60 ps at TT. The ten SRAMs are taken off the root before the
tree is built and then hung on the nearest leaf of the ungated register tree, so
they are clocked with the registers around them rather than ahead of them.

Three adjustments follow the tree, each from a routed run:

- The port budgets count from the mean clock arrival of the registers, and every
  register on a port path must lie within 50 ps of it. A clock gate whose port
  registers arrive more than 20 ps early gets buffers on its clock pin until they
  are within 20 ps. This applies to the ``pt_in`` skid and beat registers.
- Each lane's output row, valid and side registers take their clock from a
  buffer of their own, tapped from the tree about 100 ps ahead of their leaf.
  They select the splitter's compaction, whose beat valids enable the output
  queue's entry gates and steer the entries' inputs. These are the longest
  paths of the block, and the entry gates are clocked about 170 ps ahead of
  their registers. The twelve registers' own inputs have about 300 ps to spare,
  and at FF their only short paths go to their own inputs and to the next scan
  flop, which takes a hold buffer.
- The SDC is read again once the tree exists, so that the port budgets follow
  the tree.

Memories
--------

All ten macros have one read/write port and only a typical timing view, so their
timing is an estimate with a 10% derate. A bank is read only by passes and
written only by the load unit, and the two never meet on one macro because the
ping-pong gives them different banks. The bucket table is read and written by
the bucket manager alone.

Floorplan
---------

The floorplan follows the data flow from the load stream on the west edge,
through the lanes, to the store stream on the east edge. The sizes below are
those of the plan and are replaced by the figures of the first synthesis in the
flow's floorplan record.

- Outline: a 4:3 rectangle, wider than tall, at 53% utilization of cells and
  macros.
- Lane tiles: lane l's two bank macros face each other across a channel that
  holds the lane, bank 0 mirrored (pins east) and bank 1 unmirrored (pins west).
  The channel width comes from the lane's synthesized area at about 60%
  density. Lanes 0 and 1 stand on the south core edge and lanes 2 and 3 on the
  north edge, flipped, from 12 um east of the west edge, so that every macro's
  clock and address pins face the band between the rows. If the band would be
  under 10 um, the four tiles stand in one row on the south edge.
- West strip: the ``pt_in`` skid buffer and the realignment.
- Bucket table: the two 256x256 macros face each other across a 14 um channel
  on the north edge, east of the lane tiles, with the bucket manager and the
  divider below.
- East region: selection, splitter and store unit, with the ``pt_out`` register
  along the east edge.
- Macro halos of at least 2 um, and soft blockages in the channel mouths.
- Signals route on M1 to M7, and a third of the M7 tracks are kept free for the
  SoC's bus. M8 and M9 carry the supply mesh, whose M9 straps are the block's
  supply pins.

Spare cells and metal changes
-----------------------------

The base layers carry spare cells so that a late change of a register or of
control logic can be made in metal alone, on the released database, with no
cell added, moved or resized. Every spare group has the same mix:

============================ ====== ===========================================
Cell                         Count  Connection in the base
============================ ====== ===========================================
``SDFHx1`` scan flop         2      clock on the group's clock net from the start,
                                    ``SE`` on ``scan_en``, ``SI`` and ``QN`` in a
                                    scan chain, ``D`` tied low
``NAND2x1``, ``NOR2x1``      2 each inputs tied low, output open
``AOI22x1``, ``OAI22x1``     1 each inputs tied low, output open
``INVx1``                    2      input tied low, output open
``BUFx4``                    1      input tied low, output open
``TIEHIx1``, ``TIELOx1``     1 each the group's own ties, the low one drives the
                                    tied inputs
============================ ====== ===========================================

A group takes 13 cells and 1.65 um2. Each unit gets one group for each 150 um2
of its cells at global placement, and the register port and the job control
get two at least, because register and control changes are the most likely.
The unit's cells are halved across their longer side until there are as many
parts as groups, and a group is placed at each part's centroid, so the spares
stand among the logic that they would join.

======================== ======= ======== ========
Unit                     Clock   Groups   Cells
======================== ======= ======== ========
register port            cfg     2        26
job control              core    2        26
bucket manager           core    12       156
load unit                core    8        104
store unit               core    10       130
selector                 core    7        91
splitter                 core    11       143
lanes 0 to 3             core    5 each   260
total                            72       936
======================== ======= ======== ========

The 936 spare cells take 118.6 um2, about 1% of the routed cell area. The 144
spare flops are on the clock tree's leaves and on the scan chains from the
start, because a clock connection made later in metal would change the tree's
balance. They run free, which lowers the share of gated flops by about one
point. The spare gates and ties are marked so that the resizer leaves them
alone.

The ID register's version field comes from ``fps_version_ties``, which holds a
tie-high and a tie-low cell for each of the eight bits. The read multiplexer
takes each bit as a signal, so that synthesis cannot fold it into the decode,
and both cells of every pair are kept, the unloaded one included. Both cells of
a pair are placed beside the read multiplexer gate that the bit drives.

A metal change then proceeds as follows:

- The changed logic is written as RTL and synthesized, and its new registers
  and gates are mapped by hand onto the spare cells of the group in the unit
  concerned, with inverters where a function needs the other polarity.
- The ECO script finds the spare cells and the nets to join by query, moves
  the pins from the tie net to the logic's nets, and moves each version bit's
  gate input from one cell of its pair to the other.
- Only the changed nets are routed again, with every other wire kept, and the
  base layers (every cell's name, master, place and orientation) are compared
  with the released base's digest before and after the change.
- The sign-off command's frozen check proves that the base layers, the pins,
  the outline and the clock tree are those of the released database.


The change prepared on the release 1.2 base adds STATUS.JOB_ERROR and sets
the version to 0x02 (flow/8_metal.tcl, with the Makefile of c462e59). Release
1.3 carries the same register change in its RTL, together with the load
request repair, as a new layout, so no metal change is part of it. The
prepared change uses ten cells of the register port's two groups, and the flop
keeps JOB_ERROR in Q, so that its QN gives the inverted flag to both gates that
need it:

================================= ========================================================
Spare cell                        Function
================================= ========================================================
``spare_reg_port_0_inv_0``        the captured LOAD_ERROR, from the QN of its register
``spare_reg_port_0_nand_0``       NAND of two of DONE's set terms
``spare_reg_port_0_nand_1``       NAND of DONE's third set term and LOAD_ERROR
``spare_reg_port_1_nand_0``       NAND of DONE's hold terms (not CLEAR, not reset)
``spare_reg_port_0_oai_0``        next state: OAI22 of the three NANDs and QN
``spare_reg_port_0_flop_0``       JOB_ERROR
``spare_reg_port_0_nor_0``        STATUS selected and JOB_ERROR set
``spare_reg_port_0_inv_1``        its inverse
``spare_reg_port_0_aoi_0``        new next state of ``reg_rdata[6]``: AOI22 of the read
                                  qualifier (with the group's tie-high) and of the value
                                  multiplexer with the inverse above
``spare_reg_port_0_tie_high``     the constant 1 of that AOI22
================================= ========================================================

DONE's next state is an AO33 whose first branch ANDs the job-end terms and
whose second ANDs DONE with not-CLEAR and the reset, so JOB_ERROR takes the
same branches, with LOAD_ERROR added to the first. The script finds DONE's gate,
the two inputs of ``reg_rdata[6]``'s gate and the STATUS select (the partner of
LOAD_ERROR on bit 5's OAI22) by their connections, and stops if the base does
not have that form. The version's bit 0 gate input moves from its tie-high to
its tie-low and bit 1's the other way round. The old gate of ``reg_rdata[6]``
stays in place with its output unloaded.
