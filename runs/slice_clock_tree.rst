Slice clock tree
================

1. First tree
-------------

The first tree of the placed slice was the tool's own, with SLVT and LVT
BUFx12 buffers and the clock wires estimated on M5. It put the eight clock
gates on a macro tree of their own and balanced the registers against them
with delay buffers:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1554 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 1 delay buffers

At SS the registers saw 219 to 282 ps, so 60 ps of skew, and each level of
the tree cost 25 to 40 ps at 0.63 V. Tuning the cluster size, the diameter
and the buffer list moved the latest register by 40 ps at most.

The project's own tree was then built with the tool's builder on each branch
(one branch a clock gate, moved to the middle of its registers, and one for
the ungated registers behind a stand-in buffer), the SRAM clock pins taken
off before the tree and hung on the register tree after it, and the branches
brought together by delay buffers. Hold repair at SS and FF then read:

::

   [INFO RSZ-0046] Found 2984 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -52.393 | -49855.492 | u_ingress.pin_data[166]$_DFF_P_/D
       final |       0 |    4381 |            0 |   +10.0% |  10.003 |   0.000 | u_packer.residue_q[216]$_DFF_P_/SI

2. Diagnosis
------------

The violations before repair fell into three groups, listed below with the
worst slack of each at FF.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst hold (ps)
     - Cause
   * - Input-port registers (``rx_``, ``tpl_rsp_``)
     - 860
     - -41.4
     - A leaf with a long wire clocked ``rx_`` registers 35 ps after the mean
       register, and the 5% derates add 13 ps on a 130 ps tree
   * - Scan inputs (SI)
     - 548
     - -35.2
     - Chains stitched by location before the tree join flops of different
       branches
   * - Register file inputs
     - 528
     - -34.6
     - The macros need 50 ps of hold and were clocked with the registers

3. Fix
------

Four changes followed, each judged on the hold buffers that repair needed:

- The SRAMs hang on the input net of the nearest free branch, so they are
  clocked two tree levels ahead of the registers. The register file inputs
  kept over 200 ps of setup slack, and their hold violations went.
- The ungated registers are split into groups: registers fed by an input port
  through buffers alone, by edge, and the rest by quadrant. Each group is a
  branch. The ``rx_`` branch is balanced to 20 ps ahead of the latest branch
  and the ``tpl_`` branch to 10 ps ahead, inside the 30 ps of the port
  budgets.
- Hold repair may use the HB delay cells, which the platform bars.
- The chains are stitched again after the tree, flops on one leaf next to each
  other, leaves in serpentine order. Repair then met the 898 endpoints that
  were left with 893 delay cells.

4. Result
---------

The figures at the clock tree stage, with the placement estimate, are
compared below. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints before repair
     - Hold cells after repair
     - Their area (um2)
     - Cell area (um2)
   * - Own branches, SRAMs with the registers
     - 2,984
     - 4,381
     - about 380
     - not kept
   * - SRAMs early, port groups, HB cells
     - 2,218
     - 1,370
     - 226
     - 3,426
   * - Chains stitched again by leaf
     - 898
     - 893
     - 91
     - 3,290

The mean register arrival is 214 ps at SS and 131 ps at FF, counted from the
top's driver, whose delay at the clock pin is 25 to 30 ps. So the slice tree
takes about 185 ps from its pin at SS, against the budget of 150 ps in the
specification, section 7. Five cells stand between the pin and a gated
register (root, gate, three tree levels) at 25 to 45 ps each, and the gate
alone (ICGx1) takes 40 ps at SS. The budget is missed and stays open.

5. Not checked
--------------

The project's floorplan check walks the chains through BUF cells only, so it
reports them broken once hold repair has put HB cells on them. The chains
were walked through both here (1,127 or 1,128 flops each, every chain ending
on its scan output) and are intact. The scan shift simulation was not run on
the reordered chains.
