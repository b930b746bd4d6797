RTL freeze
==========

1. Freeze
---------

The RTL of both levels is frozen at commit bb5e3d6, the last change that a
run called for. That change made the ready flag of the APB side rise within
nine ``core_clk`` cycles of the core reset's release, because an access at
the fourth ``apb_clk`` edge after the release got PSLVERR at 15 of 40 clock
phases (the resets run of the bench, against the interface specification,
section 3.4). Every later change to rtl/ names its reason in its commit: a
report, a review finding or a failing test.

2. Function figures at the freeze
---------------------------------

The sign-off command's function checks were run on the frozen RTL at both
levels (``signoff run --only lock,design,bench,coverage,mutants``). Their
figures are listed below. CI runs the same checks on every landing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ipf_top
     - ipf_slice
   * - Bench runs passed
     - 9 of 9
     - 9 of 9
   * - Line coverage
     - 100%
     - 100%
   * - Branch coverage
     - 99.7%
     - 99.7%
   * - Mutants caught, all
     - 93.3%
     - 93.3%
   * - Mutants caught, control
     - 100%
     - 90.0%
   * - Egress beats per 1,000 cycles
     - 999
     - 999
   * - First-beat latency (cycles)
     - 8
     - 8
   * - Jumbo frame (cycles)
     - 314
     - 314

The figures above are from the bench before two checks were added for the
surviving mutants. The survivors were then worked through one by one.

* Caught: a staging-buffer write set up just after a core reset falls must
  end with PSLVERR and leave the word unchanged (top, u_apb_regs stage
  write), and a waiting first beat must be admitted while the egress is
  stalled once the frame ahead has 16 beats left (top, a slice's in-flight
  count). Each check failed with its mutant applied by hand to a copy of the
  RTL.
* Judged equivalent by reading the RTL, with no proof run, so no test was
  added: bank 0 of the store written on every cycle (the write register
  holds the word just written), the sequencer's issue counter wrapping after
  the fourth beat (headers end in the third beat), and the sequencer's
  next-packet load firing at a frame start (its values are overwritten
  before use).
* Open: the planner's walk-drop flag stuck at 0. Its only effect is that the
  frame behind a long dropped frame whose beats end early waits for that
  frame's context; no limit of the specification is broken, and the bench
  has no such case yet.
