Clock insertion delay and port-register windows
===============================================

1. Measurement
--------------

The specification, section 7, budgets the insertion delay of ``core_clk``
at SS: 150 ps from the pin to a slice clock pin, 250 ps from a slice clock
pin to a register and 400 ps from the pin to any register. It also requires
every port register within 30 ps of its level's mean arrival at every
corner. No script measured these until ``scripts/check_insertion``, which
reads both routed netlists flat with their parasitics, one corner and mode
a session, as ``scripts/flat_timing`` does. It now runs in ``make
signoff``.

On the routed build of runs/rebuild.rst (flow of commit ae5f8d0), the
functional mode read as follows at SS. Each figure is the late rising
arrival as the timer gives it, which includes the 29.7 ps of the BUFx4
that the SDC drives the pin with (the timer charges that cell's delay to
the pin's net). Without it the first and third rows would read about
192.7 ps and 431.1 ps, still over their budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget (ps)
     - Measured (ps)
   * - Pin to a slice clock pin, worst of four
     - 150
     - 222.4
   * - Slice clock pin to a slice register, worst
     - 250
     - 232.3
   * - Pin to any register, worst
     - 400
     - 460.8
   * - Port registers about their mean, worst slice
     - 30
     - 31.7 (32.2 at FF)

2. Causes
---------

The slice clock pins are reached through five BUFx16f stages: the tree
builder's root and one level on the pin's net, the slice branch's root in
the channel above the slices, and two levels of the balanced branch along
that channel. The branch root drives a net of 222 um, 205 um of it on M6
(30.7 ps of wire, 102 ps of slew), and the next level 116 um of M6. The pin
stands on the north edge at x = 185 um, so the farthest slice clock pin is
about 234 um away.

The top's own registers are delayed to meet the slices' registers, so they
follow the slice figure: the latest, a template staging register behind an
ICGx1 gate, has 7 balancing BUFx2 cells (about 130 ps) ahead of its gate.
Every slice register is already over 400 ps from the pin in the measured
build, so the whole-insertion budget is missed as long as the top tree
stays over about 170 ps.

The worst port registers of each slice are the egress valid registers
(``u_egress.skid_valid`` and ``main_valid``), which ``tx_tready`` reaches
through logic. They hang on a free branch behind three balancing BUFx2 and
a 92.8 um leaf net routed on M2 to M4. The sign-off command's own port
skew check, at the slice level, passes.

3. Trial 1: the pin's net without the tree builder's levels
-----------------------------------------------------------

The tree builder adds its root buffer and one level on the pin's net, which
at the top has only two loads, the slice branch's root and the top trunk's
root. With the pin's net left out of the builder's net list, the pin drove
both roots directly. At the tree stage (placement estimate) the slice clock
pins came later, not earlier:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Slice clock pins, mean (ps)
     - Top registers, mean (ps)
   * - Builder's levels on the pin's net (the flow)
     - 208.5
     - 433.7
   * - Pin's net left out (trial)
     - 219.7
     - 450.5

The BUFx4 that the SDC puts on the pin cannot drive the 130 um to the
branch roots as fast as the two BUFx16f levels do. The trial was stopped
after the tree stage and not taken. The budgets stay missed and are listed
in signoff/pending.

4. Trials: a buffer at the pin, stronger and fewer branch levels
-----------------------------------------------------------------

Reading the slice branch's path at the tree stage showed where its 208 ps
go. The SDC's BUFx4 drives the pin's net 62 um down to the tree builder's
root (37.9 ps), the builder's two levels on that net take 60 ps more, and
the three levels of the balanced branch take 119 ps, of which the root's
200 um net to the two half buffers takes 56 ps. The last level has one
slice pin each and adds a buffer's delay without wire.

Two trials were built from the detailed placement of this run's top, each
through the tree stage, and the second through global route. Their
changes were made in a scratch copy of the flow and are not committed.

- Trial 2 puts a BUFx16f 2 um below the pin, which drives the slice
  branch's root and the top trunk's root, and leaves the pin's net out of
  the tree builder's nets. The SDC's driving cell then sees a short net.
- Trial 3 adds BUFx24 for that buffer and for the slice branch, and stops
  the branch one level earlier, so that each half buffer drives its two
  slice pins over 50 um each way.

The figures below are the slice clock pins' late arrival at SS on the
placement estimate, and on the global route's parasitics where given.

.. list-table::
   :header-rows: 1

   * - Tree
     - Slice clock pins (ps)
     - Top registers, mean (ps)
     - Global route: slice pins, setup SS, hold FF (ps)
   * - This run's flow
     - 208.5
     - 429.4
     - 213.0 to 214.1, +38.9, +7.6
   * - Trial 2
     - 175.5
     - 405.5
     - not run
   * - Trial 3
     - 162.1 (191.4 with one BUFx2 that balancing added)
     - 422.0
     - 189.2 to 190.0 with that BUFx2, +56.0, +13.5

Trial 3 takes about 46 ps from the pin to the slice pins, but stays above
the 150 ps budget, and routing has added 10 to 15 ps to the placement
estimate on every top so far. Two further causes showed up. The top's own
latest branch, the 546 return-bus launch registers behind their ICGx1, is
at 357.7 ps before any balancing, so the top's registers cannot come much
earlier than the slices'. And the step that balances the slices against the
top's registers overshoots: in trial 3 it added five BUFx2 ahead of the
top's trunk and then one ahead of the slice branch, about 29 ps each side
more than needed. Neither trial is in this run, because each changes the
top's tree and needs a route of its own.

5. Trials: the port-register window
-----------------------------------

Of a slice's 610 port registers, the registers fed from an input port
through buffers alone form two groups of their own, which the balancing
clocks ahead of the mean by 20 ps (south edge) and 10 ps (north edge). The
other port registers, reached through logic, stay on the free branches at
the latest branch's arrival, so they stand above the mean by the lead and
their own leaf's skew. On the routed build of runs/rebuild.rst the window
reads -9.8 to +31.7 ps at SS.

Both trials below were built from the detailed placement of this run's
slice in a scratch copy of the flow, not committed. The first trial put
every register of an rx or tx port path into its edge's group. Nine more
registers joined the south group, among them the reset synchronizer's
second stage, which then stood 36.0 ps before the mean at the tree stage
(25.0 ps after it in the flow), so the trial was stopped there.

The second trial lowered the south edge's lead from 20 ps to 12 ps. The
tree stage needed 71 hold buffers against 311, with setup unchanged at
+12.4 ps. The slice was then routed and repaired with the flow unchanged
otherwise, and ``scripts/check_insertion`` read it flat with the top of
runs/rebuild.rst.

.. list-table::
   :header-rows: 1

   * - Slice
     - Window SS (ps)
     - Window FF (ps)
     - Slice tree SS (ps)
     - Final stage setup SS, hold FF (ps)
   * - This run's flow (runs/rebuild.rst)
     - 31.7
     - 32.2
     - 232.3
     - +5.2, +12.2
   * - South lead 12 ps
     - 19.8
     - 21.8
     - 236.4
     - +9.7, +5.4

The second trial ends the port-window miss at both corners. It changes the
slice and with it the views that the top is built on, so it needs a new
slice, a new top and both sign-offs, which did not fit into this run.
The trial slice's own sign-off run read:

::

   SIGNOFF PASS ipf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns=0.009473 hold_slack_ns=0.005404

that is setup +9.5 ps at SS (+2.2 ps in the flow) and hold +5.4 ps at FF
(+11.4 ps). Which paths gained the setup was not read.

6. Next
-------

The next build takes the south lead of 12 ps and trial 3's slice branch,
with the balancing step made to remove its own overshoot rather than
delay the other side. The top's launch branch of 546 registers then sets
the whole insertion, and its ICGx1 and the levels below it are the next
place to look.

7. In the flow
--------------

Commit 382115e put trial 3's tree and the 12 ps south lead into the flow:
the top's settings give ``clock_port_buffer`` (a BUFx24 2 um inside the
clock pin, which drives the pin's sinks), a BUFx24 slice branch that ends
at two slice pins a buffer (``clock_block_leaf``), and the slice's
``clock_port_lead`` is 12 ps south and 10 ps north. Before committing, the
flow of that commit was run through the tree stage on the detailed
placement of runs/final_run.rst's top in a scratch folder; it read trial
3's figures again: slice clock pins 191.4 ps at SS on the placement
estimate, one balancing BUFx2 ahead of the slice branch, six delay
buffers, slices 414.0 ps, top registers 422.0 ps, setup +52.4 ps at SS and
hold +3.9 ps at FF.

The closure run (runs/closure_run.rst) built both levels of that flow from
a fresh clone. Its slice, with the 12 ps lead, reads SIGNOFF PASS. Its
top's tree stage read, at SS on the placement estimate:

::

   clock_tree: BUFx24_ASAP7_75t_SL at the clock pin, 1 nets for the tree builder so far
   clock_tree: 381 delay buffers balance 69 branches to 354.7 ps
   clock_tree: 4 delay buffers, slices 404.5 ps (228.4 ps inside), top registers 404.9 ps

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, placement estimate
     - Budget (ps)
     - Flow of runs/final_run.rst (ps)
     - Closure run (ps)
   * - Pin to the slice clock pins
     - 150
     - 208.5
     - 176.1
   * - Pin to the top's registers, mean
     - 400 (whole)
     - 429.4
     - 404.9

Both stay over their budgets, and routing has added 10 to 15 ps to the
placement estimate on every top so far. The return-bus launch branch of
546 registers reads 391.8 ps after balancing. The routed figures and the
port window of this flow are not measured, because the run's top had no
routed database when the run was recorded (runs/closure_run.rst). Three
well-founded trials on the top's tree (sections 3 and 4) have not ended
the insertion miss; it stays in signoff/pending with the best routed
figure of release 1.0 and this tree-stage figure.
