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

Common trunk
------------

The builder splits ``core_clk`` at the port into a tree for the clock gates,
which it treats as macros, and a tree for the ungated registers:

::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 77 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 572 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 176.0 um.

The balance then put five BUFx2 between the port and the register tree's root,
and the two trees shared nothing but the port. The SDC derates cells and nets
by 0.95 early and 1.05 late, so on a path between an ungated and a gated
register the whole insertion delay counts against it. This is the worst
register-to-register path before repair on the placement of 5737641 (SS,
placement wires), from a lane output register into a store unit entry:

::

  59.6   59.6 ^ core_clk (in)
  36.5   96.1 ^ clock_delay_1786326/Y (BUFx2_ASAP7_75t_L)
  24.4  198.7 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_L)
  29.8  453.3 ^ lane0_output_clock6631/Y (BUFx12_ASAP7_75t_L)
  ...
  53.7 1053.7 ^ core_clk (in)
  48.3 1102.0 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
  27.0 1278.9 ^ u_store_unit/g_entry[0].u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   0.3 1379.8 ^ u_store_unit/g_entry[0].entry[261]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 -30.0 1349.8   clock uncertainty
   0.0 1349.8   clock reconvergence pessimism
       -73.1   slack (VIOLATED)

The entry's clock pin arrives at 439.2 ps late and 381.1 ps early. All 288
register-to-register setup misses among the report's worst paths had no
common path credit, and neither had the 150 worst hold misses.

We keep the gates' tree as the trunk of both. After the leaf regrouping, each
of the 72 register leaves of the other tree is hung on the latest trunk net
whose pins lie within 15 um of its buffer (25, 40 and more when there is none),
through a BUFx2 beside the nearest trunk pin that drives the branch wire. The
register tree above the leaves, 20 cells with the builder's dummy loads, is
removed, and the balance delays the leaves as before. The trunk's leaves take
at most 4 gates within 40 um (24 clusters instead of 20), since with 176 um its
long leaf nets set the balance target. The same path then shares the trunk's
root buffer:

::

  60.2   60.2 ^ core_clk (in)
  53.4  113.6 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
  31.5  385.4 ^ clock_tap_666204/Y (BUFx2_ASAP7_75t_L)
  ...
  47.9 1101.6 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
  12.0 1357.4   clock reconvergence pessimism
       -30.1   slack (VIOLATED)

Both stage runs started from build/flow/3_place.odb. Times in ps at SS with
placement wires. "Before repair" is the tree after the balance, "after repair"
the stage's end. The second setup line after repair is read in a new session
as the route stage loads the database, with the port budgets taken from the
final mean arrival.

===========================================  =====================================  =====================================
figure                                       third tree                             common trunk
===========================================  =====================================  =====================================
latest group at the start of the balance     478.9                                  455.0
register insertion before repair (1)         434.5 / 439.3 / 447.9 / 455.5 / 461.9  414.9 / 417.9 / 428.6 / 436.8 / 441.8
register insertion after repair (1)          433.0 / 438.0 / 446.5 / 455.1 / 461.1  413.4 / 416.2 / 426.6 / 435.9 / 450.9
register skew before / after repair          27.4 / 28.1                            26.9 / 37.5
worst register clock-pin slew, pins over 60  41.5, 0                                41.5, 0
port registers from the mean, after repair   -10.6 to +12.3                         -10.2 to +11.5
entry[419] late / early arrival              439.2 / 381.1                          433.3 / 376.7
lane 0 ``out_valid`` late / early arrival    453.4 / 398.3                          417.8 / 366.7
credit on register-to-register setup misses  0.0                                    12.0 to 22.2
worst register-to-register setup             -73.1                                  -48.5
setup before repair, WNS / TNS               -295.7 / -47,400                       -287.2 / -29,921
setup endpoints found by repair              1,880                                  1,515
hold before repair, SS / FF                  -34.2 / -55.3                          +0.2 / -28.5
hold endpoints found by repair               2,066                                  1,127
hold buffers inserted (``RSZ-0032``)         3,378                                  1,531
setup after repair, WNS / TNS                -22.0 / -22.0                          -20.2 / -20.2
same, new session                            -23.5 / -23.5                          -18.2 / -18.2
hold after repair, SS / FF                   +7.4 / +4.6                            +1.7 / +6.4
delay buffers in the tree                    483                                    787 and 72 taps
design area                                  28,982 um2                             28,873 um2
===========================================  =====================================  =====================================

(1) min / 5% / median / 95% / max over the 12,301 ``core_clk`` register clock
pins.

The worst setup path after repair is the ``pt_in`` input into
``u_load_unit/pt_in_tready`` in both, which no clock credit can help. The
credit is the late minus early delay of the root buffer and the port wire
(12 ps) for most pairs, since the lanes and the store unit lie on opposite
sides of the trunk's first split. The rest of the gain comes from the lower
insertion delay.

Other trials on the same placement, all judged the same way:

===============================================  ==========  =================  ==================  =============
trial                                            latest      setup before       setup after         hold buffers
                                                 group       repair, WNS / TNS  repair, WNS / TNS
===============================================  ==========  =================  ==================  =============
gates hung on the register tree                  575.7       not run            not run             not run
leaves on the trunk, no taps, 176 um             502.4       -285.7 / -43,901   -24.8 / -37.7       2,301
leaves on the trunk with taps, 176 um            487.0       -286.3 / -32,320   -27.5 / -50.5       2,638
as above, 2 gates within 25 um                   469.0       -275.3 / -31,448   -37.2 / -39.7       2,041
6 leaves a trunk net at most, 70 um subtrees     520.7       -282.9 / -54,125   -44.0 / -67.7       2,798
4 gates within 40 um without the trunk           453.7       -298.1 / -51,580   not run             not run
common trunk, balance legalized every round      455.0       -271.4 / -31,652   -33.0 / -91.2       1,561
===============================================  ==========  =================  ==================  =============

Hanging the gates on the register tree failed because that tree had only 12
nets without registers. Of the 77 gates, 53 were 40 to 114 um from them, and
19 went on one net. Without the taps, 17 leaf wires loaded one trunk net.

Open items:

- The register skew after repair rose from 28.1 to 37.5 ps. Three register
  leaves (36 registers) came up to 17 ps later after repair. The latest,
  ``clknet_leaf_33_core_clk_regs``, is delayed by a tap and six BUFx2 that
  stood on one spot until the legalization after repair spread them.
  Legalizing each balance round made the skew worse (42.4 ps).
- The credit stops at the trunk's root for registers on opposite halves. A
  longer common trunk, with the delay ahead of the first split instead of on
  the leaves, was not tried.
- Hold at SS after repair is +1.7 ps, against the repair's 10 ps margin, from
  the same legalization. The tree has not been routed or signed off.
