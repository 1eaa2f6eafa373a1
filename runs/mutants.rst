Mutant survivors
================

The signoff mutants check (``--only lock,design,bench,mutants,coverage``) draws
30 mutants over all modules and 20 in control logic, and runs the twelve bench
runs on each. On the bench of bbc2d74 it caught 28 of 30 and 17 of 20, with five
survivors. The draw depends only on the RTL text, so the rerun with the new
bench met the same mutants.

====== ======= ================================================== ========== ===========================
Number Draw    Mutant                                             Before     After
====== ======= ================================================== ========== ===========================
10     all     fps_job_control.sv:114, ``sts_req`` stuck at 0 in  survived   caught by reset_cfg
               the hold of ``sts_data``
30     all     fps_bucket_manager.sv:704, ``pe_state[2]`` stuck   survived   survived
               at 1 in the ``PE_DLW`` compare of ``pe_dl_q``
99     control fps_reg_port.sv:233, ``accept`` inverted in the    survived   caught by regs at 13 ns
               load of ``cmd_points``
100    control fps_bucket_manager.sv:654, ``have_far_q``          survived   survived
               inverted
102    control fps_job_control.sv:77, ``ignored_count``           survived   caught by reset_cfg
               incremented by 0
====== ======= ================================================== ========== ===========================

======================== ========== =========
Draw                     Before     After
======================== ========== =========
all (bar 26 of 30)       28 of 30   29 of 30
control (bar 14 of 20)   17 of 20   19 of 20
======================== ========== =========

The twelve runs take about 4 s together, the same as before.

Caught survivors
----------------

Mutant 99 lets ``cmd_points`` follow NUM_POINTS after the start instead of
holding the value at START. The core reads the command two synchronizer stages
after ``cmd_req`` rises, which at a 13 ns core period is six to nine
``cfg_clk`` cycles after the START. In regs, NUM_POINTS is now written in the access
chained right after the START of the malformed-load job, and a later write
must take effect only at the next START (Avellino-FPS interface, "Requests
that meet"). With the mutant, the job's root load request asks for one record
instead of five.

Mutant 10 lets the status word follow the core while its request is up, so the
first word after a register port reset shows what the core holds at capture
rather than at the time it raised the request. In reset_cfg, a job now has its
last sample held until two ``cfg_clk`` edges after ``cfg_rst_n`` rises, so the
job ends after the port has left its reset. DONE must then be set. With the
mutant, the first word already carries the job's end, and that word is not
compared with an earlier one, so DONE stays clear.

Mutant 102 keeps the count of ignored starts at zero, so a START that reaches a
busy core never comes back as refused. In reset_cfg, a START now meets a
register port reset, so the port forgets the job that the core starts from it.
NUM_POINTS, NUM_SAMPLES and a second START follow the reset as fast as the port
accepts them. When the first status word after the reset predates the forgotten
job, the port accepts the second START and the core ignores it. REFUSED must
then be set while the forgotten job still runs. The START is moved over 14
phases of the status crossing, and 8 of them reach the core this way. The run
fails if none does. The other six are refused by the port itself.

Survivors left
--------------

Mutant 30 widens the ``PE_DLW`` compare to also match ``PE_AXL``, but only in
the logic of ``pe_dl_q``, where it adds ``pe_dl_q <= pe_dl_q | div_done``.
The divider starts only from ``PE_DL`` or ``PE_DR``, which go straight to
``PE_DLW`` or ``PE_DRW`` and stay there until ``div_done``. ``div_done`` is
high for the single cycle after the last step, so it is never high in
``PE_AXL``. The state is forced to ``PE_IDLE`` only in ``M_IDLE``, which is
reached only after a pass end has finished, and a core reset clears the
divider too. The mutant therefore changes no register. All twelve runs gave
logs identical to the unmutated design.

Mutant 100 inverts the output of ``have_far_q`` at its two loads, the wait in
``PE_IDLE`` and its own hold term. The flop then no longer holds. It reads as
set in every other cycle, and ``far_valid`` only fixes the phase. The wait in
``PE_IDLE`` therefore passes on ``have_stats_q`` alone, one cycle late at most.
The far points are captured by their own enable, and ``far_valid`` comes from
the selector, which takes the last row from the final distance-unit stage, at
least one cycle before the splitter gives ``stats_valid``. They are therefore
always in place before the pass end writes them. The only effect is that the
pass end can start one cycle late, which happens when a hold on the store path
delays the splitter's flush by an odd number of cycles. Every request, sample
and store beat keeps its content and order. Only the timing changes, which the
interface leaves open, and the ``pass_cycles`` figure is taken with ``pt_out``
never stalled. In the bench, the stalls run with seed 2 ends its jobs up to 330
cycles later, and every other run gives the same log. The specification of that
time left this timing open, so no test could catch it. It is caught since the
pass end timing was specified (see "Pass end timing" below).

Unchecked
---------

The phase sweep for mutant 102 relies on the status crossing's timing at a
1 ns core period. A change of the crossing that leaves no phase with a stale
first word would fail reset_cfg through its count check, not through a wrong
STATUS.

After the clock gating of the bucket manager (e901374) the RTL text moved, so
the draw changed. That run caught 29 of 30 and 19 of 20, with one survivor,
number 103: ``have_far_q`` inverted, the same mutant as number 100 above. The
mutant of ``pe_state[2]`` was not drawn.

Pass end timing
---------------

The specification now states the timing that the ``have_far_q`` mutant breaks
(Avellino-FPS specification, "Row pipeline"). The pass end leaves its idle
state in the cycle after ``stats_valid``. Since a hold only stops the pipeline
and the sequencers wait for events, one more cycle of backpressure on
``pt_out`` delays each later transfer by at most one cycle and brings none
forward.

With the mutant, the flop toggles after ``far_valid``, and the pass end waits
for its phase as well. A hold that keeps the splitter's last row for an odd
number of cycles after the selector has taken it then costs the pass end two
cycles instead of one, and an even hold costs it none.

The outstall run now ends with stall steps on the chunks case. In every pass,
``pt_out`` is held from the cycle that shows the beat six beats before the
pass's last, for 1, 2 and 3 cycles in three jobs, and then from eight beats
before in three more. Each load request, sample and store beat is timed from
the root's request. Against the job with every hold one cycle shorter, none may
come earlier, and none later by more than the number of holds started before
it. The six jobs take the outstall run from 120,858 to 164,238 core cycles, and
all twelve runs still take about 6 s. ``make -C tb stall-steps-bad`` builds the
bench on a copy of the RTL with ``have_far_q`` inverted at its two loads and
expects this failure.

Before the offsets were chosen, the rule was swept on the RTL of 9816cf0 with
the holds 0 to 12 beats before each pass's last and 0 to 8 cycles long, on
chunks, quarter, mixed and workload, and on the small cases wherever a pass is
long enough (63 settings of nine jobs). A single hold at one pass per job was
swept over the 20 passes of chunks (2,860 jobs) and the first 30 of mixed
(5,707 jobs). The RTL met the rule in every job. The mutant broke it in 181 of
the 2,860 chunks jobs, at offsets of six to nine beats.

============================= ============================== =====================================
Run                           RTL                            Result
============================= ============================== =====================================
``make -C tb all``            5737641                        12 passed, 0 failed
outstall                      5737641, ``have_far_q``        BENCH FAIL, load request 1 at cycle
                              inverted                       942 after 1 hold, at 940 with the
                                                             hold one cycle shorter
sign-off mutants              5737641                        30 of 30 and 20 of 20, 254 s
============================= ============================== =====================================

The draw on 5737641 numbers the mutant 104, in the control draw. The sign-off
run printed::

    PASS  mutants      2 of 2 items passed, 254 s

Its report and mutants.csv give the two draws and the mutant's row::

    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    104,control,caught,test=outstall,rtl/fps_bucket_manager.sv:731: u_bucket_manager.have_far_q inverted

The mutant of ``pe_state[2]`` (number 30 above) was not drawn.

Only ``pt_out`` backpressure is checked against the rule. Stalls on ``pt_in``,
``ldreq_ready`` and ``smp_ready`` are not. The offsets of six and eight beats
follow the pipeline's depth from the last distance-unit stage to the splitter,
so a change there can move the offsets that catch the mutant, although the rule
itself still holds.
