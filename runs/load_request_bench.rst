Bench: a load beat offered before its request
=============================================

The bench now holds the case of a sequencer that offers a load's first beat
before the request for it has been transferred, and two checks that run in
every run:

- the ``edges`` run ends with a job of N = 22, K = 4 and H = 0. Iterations 1 and
  2 run with every ready high, ``smp_ready`` is held once sample 0 is taken,
  and after the store beats of iteration 2 the first beat of iteration 3's load
  (four records, ``tlast`` 0) is offered and held. ``pt_in_tready`` must stay
  low for 100 cycles. ``ldreq_ready`` is then held low and samples 1 and 2 are
  released. The request (bucket 0, count 22, iteration 3) must appear, and for
  300 cycles no beat may be taken, after which STATUS must read BUSY 1 and
  DONE 0. Once ``ldreq_ready`` rises, the bench's own checks cover every
  request, sample and store beat to the job's end. The expected output is
  worked out in the bench from the first 22 points of the ``mixed`` case.
- during a job, a ``pt_in`` beat may be taken only while records of
  transferred requests are owed;
- when a job's last sample is transferred, ``ldreq_valid`` must be low.

The check of ``pt_in_tready`` with no load outstanding no longer counts a
request that is only shown on ``ldreq_`` as outstanding.

Results
-------

On the RTL of c462e59, six of the twelve runs fail, each first on the check
of ``pt_in_tready``::

   stalls1    BENCH FAIL [stalls] core cycle 11345 (11344.500 ns): pt_in_tready high during a job with no load outstanding (4 loads requested, 4 delivered, ldreq_valid 1)
   stalls2    BENCH FAIL [stalls] core cycle 7708 (7707.500 ns): ... (2 loads requested, 2 delivered, ldreq_valid 1)
   deep       BENCH FAIL [deep] core cycle 12390 (12389.500 ns): ... (102 loads requested, 102 delivered, ldreq_valid 1)
   edges      BENCH FAIL [edges] core cycle 421 (420.500 ns): ... (3 loads requested, 3 delivered, ldreq_valid 1)
   reset_core BENCH FAIL [reset_core] core cycle 8345 (8344.500 ns): ... (6 loads requested, 6 delivered, ldreq_valid 1)
   reset_cfg  BENCH FAIL [reset_cfg] core cycle 10649 (10648.500 ns): ... (1 loads requested, 1 delivered, ldreq_valid 1)

With that check as it was and each of the others switched off in turn, the
new case alone fails on the old RTL, with each check seen to fire::

   BENCH FAIL [edges] core cycle 3610 (3609.500 ns): pt_in beat taken during a job with no record owed (2 requests transferred, 2 loads delivered, ldreq_valid 1)
   BENCH FAIL [edges] core cycle 3611 (3610.800 ns): case flat: pt_in_tready 1 and 2 beats taken 0 cycles into the hold of the request of iteration 3
   BENCH FAIL [edges] core cycle 3632 (3631.500 ns): last sample 3 taken with load request 0000000030001600 still shown on ldreq_
   ... case flat with the request of iteration 3 held: STATUS 00000002 (busy 0 done 1 ...), expected 0000001 under mask 0000011

On the RTL of 6103f12 (the load is owed from the transfer of its request) all
twelve runs pass, in 6.2 s. On that of 75d825b (``pt_in_tready`` closes for
one cycle after a beat taken with four or fewer records owed) eleven pass,
with ``pass_cycles`` 256, and ``regs_slow`` fails::

   regs_slow   FAIL    0.3 s  BENCH FAIL [regs] core cycle 19605 (254863.870 ns): no trial set a job end with a load error one or two cycles before the CLEAR, or one with and one without in the cycle of the CLEAR or the next

That run moves a CLEAR over a job end one ``cfg_clk`` cycle per trial, and
with the core clock at 13 ns its trials landed either before or after the two
cycles aimed at, never in them (14 trials with a load error one or two cycles
before the CLEAR, 15 two or more after). No trial reported a wrong outcome.

The job end was set by the last pass, 30 core cycles after the last sample was
shown, and not by the release of that sample, which came 3 to 9 cycles after
it. The port then saw the end at one of two status transfers about 18
``cfg_clk`` cycles apart, and the one-cycle steps of the aim fell into a loop
of four trials that skipped the window (offset 59 gave one or two cycles
before, 58 gave 17 after). The bench now releases the last sample 48 core
cycles (the interface's bound for a job end) plus a number of steps after the
status transfer that brings SAMPLES_SENT to K, counts the CLEAR from that
transfer, and steps the release as well as the CLEAR, so that the release ends
the job. Both register runs reach every place aimed at::

   regs       13 trials with a load error and 13 without set in the cycle of the CLEAR or the next
   regs_slow  15 trials with a load error and 15 without set in the cycle of the CLEAR or the next

All twelve runs pass on 75d825b in about 6.5 s. With the 48-cycle wait set
anywhere from 40 to 66 cycles and the core period from 1 to 15 ns, all 210
combinations passed.
