Bench of the STATUS.JOB_ERROR change
====================================

The change request of doc/interface.rst (STATUS.JOB_ERROR and version 0x02)
was written into the specification first (9293f6e), and the bench cases were
written from that text into the existing runs, since the bench already has the
twelve runs that the sign-off command allows. The RTL change is 0b58a24 and the
bench change b4594f6.

Cases
-----

- ``test=regs`` (at 1 ns and 13 ns): JOB_ERROR set with DONE after a job with
  a malformed load, kept through the next clean job, cleared by CLEAR, and 60
  trials of a CLEAR written against the job end in both orders and in the same
  cycle. The run fails unless a flagged trial lands after the job end and both
  a flagged and a clean one land in the same cycle or the next. STATUS bits
  31:7 must read zero, and JOB_ERROR never reads 1 while DONE reads 0.
- ``test=reset_cfg``: a port reset alone with JOB_ERROR set (cleared), a job
  with a malformed load ending after the reset (sets it), and reads of STATUS
  and ID held across the reset, sampled in the first cycle after it.
- ``test=reset_core``: a core reset alone with JOB_ERROR set (kept), a flagged
  job abandoned by the reset (sets nothing), and an ID read in the first cycle
  after the core leaves reset.
- Every run reads the ID first and expects version 0x02.

The bench can place a CLEAR against the job end only within a window of two
cycles from the pins, because it may not look inside the design, so the exact
meeting cycle is covered by the sweep of trials and not aimed.

Runs
----

The sign-off command's bench (``--only design,bench``) passed 12 of 12 runs on
the changed RTL, with 6.2 s of simulation against 6.3 s before the change. On
the RTL of release 1.2 (efd1a8a) every run fails at its first ID read::

   BENCH FAIL [regs] core cycle 184 (183.870 ns): ID reads 46500101, expected 4650_02_xx with R from 1 to 3

With only the version of that RTL set to 0x02, the three runs fail on
JOB_ERROR and the other nine pass::

   BENCH FAIL [regs] core cycle 2704 (2703.870 ns): end of case tiny: STATUS 0000002a (... load_error 1 job_error 0), expected 1101010 under mask 1111111
   BENCH FAIL [reset_cfg] core cycle 42489 (42488.870 ns): end of case tiny: STATUS 00000022 (... job_error 0), expected 1100010 under mask 1111111
   BENCH FAIL [reset_core] core cycle 26304 (26303.870 ns): end of case tiny: STATUS 00000022 (... job_error 0), expected 1100010 under mask 1111111

Mutants on the changed RTL caught 30 of 30 and 20 of 20, in a run with the bench
and in CI at 7e78e76. The draw put no mutant in JOB_ERROR's own logic, and one
in the STATUS read decode, so it says little about the new cases.

Not covered: the gate-level bench on the metal-changed netlist (it runs in the
release 1.3 sign-off), STATUS in the first cycle after a port reset while the
core is in reset, a START accepted after a port reset before the first status
transfer, and a job that ends just before a core reset.
