Third clock tree
================

The third tree rebuilds ``core_clk`` on the placement of the second pass
(e901374, the placed database that the second routed database came from). Every
run was a trial of the tree stage alone, with ``FLOW_BUILD`` pointing outside
build/flow, and is judged here with placement wires at SS. The slew limit of
sign-off is at TT after routing, so the slew at SS with placement wires stands
in for it as the harsher figure. Nothing of this tree has been routed yet.

The second tree
---------------

The tree builder splits the root net into a tree for its "macros", which with the
SRAMs taken off are the 77 clock gates, and a tree for the 556 ungated registers:

::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 77 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 556 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 176.0 um.
  [INFO CTS-0037] Total number of delay buffers: 43

It then balances the gated subtrees and the register tree against each other with
43 BUFx12 delay buffers, chosen by its own delay model. Five of them stand in
series ahead of the register tree. We walked the tree from the port and timed
every sink (an analysis script, not kept). The registers behind most gates lay
within 10 ps of each other, and those of the largest within 30 to 50 ps, but the
gates' means spread far wider:

::

  gate                                    registers  min    mean   max (ps, SS)
  u_selector/u_iter_gate.u_icg            104        336.5  354.9  375.3
  clone_1_u_load_unit/u_skid_gate.u_icg   417        361.3  404.8  412.0
  ungated registers                       556        383.5  440.4  488.5
  u_bucket_manager/u_shape_gate.u_icg      59        514.1  518.7  520.6

The gates' means spread from 355 to 519 ps, and the ungated registers alone over
105 ps. Placement repair had cloned the load unit's skid and beat gates. Each
clone drives 417 registers in the west strip from 31 um off their middle, and
each original the 4 registers left near the north edge. Three further causes
stood out:

- The builder clusters the sinks of a net only from about 200 sinks up. Nets of
  100 to 170 registers (lane stages, the iteration and best-point registers) get
  a plain H-tree that stops at 15 sinks a branch. Spread over 60 um, that put 22
  registers and 26 fF on ``clknet_3_1_0_u_selector/iter_gclk``, and the worst
  clock pin saw 181 ps at SS (144 pins over 60 ps).
- Registers hung on buffers that also drive buffers, one level short of their
  neighbours, and the SRAMs were hung on such nets too.
  ``clknet_3_2_0_core_clk_regs`` drove four buffers, two SRAM clock pins and two
  registers, one of them lane 2's ``read_side[0]``, 79 fF. Lane 0's
  ``read_side[0]`` had the worst clock-pin slew at sign-off (124 ps at TT).
- The builder moves each clock gate to the middle of its sinks, at times over a
  macro, and only the legalization after timing repair puts it on a legal site.
  In a trial of the new balance, that moved the iteration, best-point and
  far-point gates by 17 um and their registers by up to 30 ps.

Fixes
-----

All are in the tree stage and find their objects by query:

- The builder's delay buffers are taken out, and the tree is balanced on the
  timer's arrivals. Each net's sinks form a group, and the delay each net can
  take is the least that its groups below can take, less 8 ps. BUFx2 delay
  buffers go where that figure grows by three quarters of a buffer or more, so a
  chain ahead of a clock gate serves its whole subtree. The balance runs up to
  eight rounds and measures the buffer's delay after each (24 to 29 ps at SS).
- Registers on a net that also drives clock cells, or on a leaf whose clock pins
  see more than 45 ps, get leaf buffers of their own, at most 8 within 20 um
  (50 buffers).
- Each SRAM gets a BUFx12 of its own on the net above the nearest ungated leaf.
- The tree is legalized before it is balanced.
- The port register gate delays are gone. With the balance, the port registers
  lie within 17 ps of the mean, and no gate would have taken one.

Balancing every leaf to the nearest buffer, without the 8 ps, put 646 to 706 delay
buffers in, against 430, because the leaves of large gated subtrees were delayed
one at a time and overshot the target. Setting the builder's own delay buffer
derate to 0 left its tree unchanged.

Results
-------

======================================  ================  ================
figure (tree stage, SS, placement)      second tree       third tree
======================================  ================  ================
register insertion min / mean / max     337 / 433 / 521   414 / 433 / 449
register skew                           184 ps            35 ps
register skew at FF (own session)       98 ps             30 ps
gate means                              355 to 519 ps     417 to 446 ps
SRAM clock arrival                      391 to 500 ps     430 to 445 ps
worst register clock-pin slew           181 ps            38.5 ps
register clock pins over 60 ps          144               0
port registers from the mean            -67 to +29 ps     -17 to +9 ps
setup before repair, WNS / TNS          -463 / -100,943   -406 / -33,822
hold before repair, SS / FF             -100.7 / -87.6    -26.1 / -49.4
hold endpoints found by repair          2,456             1,716
hold buffers inserted                   5,049             2,756
setup after repair, WNS / TNS           -31.5 / -488.2    -16.2 / -97.9
hold after repair, SS / FF              +8.0 / -4.0       +8.4 / +5.8
delay buffers in the tree               43 BUFx12         430 BUFx2
======================================  ================  ================

Times in ps. The second tree's figures are those of build/flow/4_cts.odb and its
log, after repair and legalization. The third tree's are from the committed
stage on the same placement, also after repair and legalization, with 85,852
cells against 87,697. Insertion and skew are over all 12,285 ``core_clk``
register clock pins, and the port registers are the 1,435 that the stage itself
finds on port paths.

The tree is balanced on the slow corner's arrivals. Timed with the fast
libraries alone, the registers arrive between 238 and 268 ps, so the delay
buffers' chains keep the balance there too. With both corners in one session,
a hold check at FF still sees 40 ps or more between launch and capture clocks
with no common path (the SRAMs' clock pins), about half of it the 5% early and
late derates on some 230 ps of insertion.

The worst setup paths now run from ``pt_in`` into the load unit (-16.2 ps at
``u_load_unit/pt_in_tready``), and the SRAM write data has the worst hold before
repair. Of the 880 hold misses before repair (at either corner, without the
repair's 10 ps), 329 are the skid and beat registers, whose inputs have a
minimum delay of 0 from the mean, 361 are SRAM write data and 152 the lane
distance stages.

Open items
----------

- The hold buffers were not brought under the 1,652 that the run record
  "Second clock tree and routing pass" gives for its tree stage. That figure
  does not appear in the tree stage's log, which reports 5,049
  (``RSZ-0032``), and its database holds as many cells named ``hold*``. Most
  of the remaining buffers serve the ``pt_in`` input hold and the SRAM inputs'
  50 ps of hold.
- The lane output registers, on their buffer of their own, arrive 3 ps ahead of
  their neighbours at this stage, not a leaf delay. The edit was left as it was.
- The tree has not been routed or signed off, so the slew at TT and the port
  register spread after routing are unchecked. The placement stage now holds
  the clock gates during repair, so the next placement will have no cloned load
  unit gates, and their 417-register subtrees set the target of this balance.
