Trial synthesis and the choice of R
===================================

The RTL was synthesized at full size for R = 1, 2 and 3 with the flow's own
settings (ORFS synthesis at the slow corner, ``SYNTH_ARGS = -noabc``, no adder
map, LVT, RVT and SLVT), with R set through ``VERILOG_TOP_PARAMS``. The counts
are Yosys's, from the synthesis statistics, and include the ten macros.

===  ===========  ================  ==================
R    cells        std-cell area     with the macros
===  ===========  ================  ==================
1    77,237       9,637 um2         26,459 um2
2    93,292       11,738 um2        28,560 um2
3    111,384      14,035 um2        30,857 um2
===  ===========  ================  ==================

Each further reference adds one distance unit per lane, about 16,000 cells and
2,100 um2 over the four lanes. Most of that is the carry-save trees of the
squares, which the flow maps to plain gates because the kit's full adders are
kept out of the adder mapping for speed.

The requirements ask for the R that comes nearest 50,000 placed cells. Every R
is above it, and R = 1 is nearest, so the top's default is R = 1. Placement adds
buffers and the scan swap, so the placed count is expected at about 85,000.

The bench passes all eleven runs at R = 1 and gives ``FIGURE pass_cycles 256``,
since the throughput of a pass does not depend on R. With R = 1 a bucket's
pending list is full after one sample, so more buckets are passed in each
iteration. The samples themselves do not depend on R.

Unchecked here: placed timing at R = 1, which the placement record gives.
