Top global route
================

1. Run
------

The top was placed on the abstract of the routed slice, its clock tree
built, and global routing started with the platform's capacity adjustment
of 0.25 on M2 to M7. The router reported overflow after its first pass and
was still in its extra iterations after 30 minutes:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_arbiter.launch_clk
   [INFO GRT-0102] Start extra iteration 20/50

A probe run of three extra iterations wrote the congestion report. Its
overflow, summed in 20 um squares, lay in two places:

::

   (180, 80) 1700     (200, 80) 1447     (200, 100) 1117     (220, 80) 970

* Beside the slices. The placer had filled the channel between the middle
  slices with top logic down to 60 um above the die's south edge. Its wires
  reached the slices' pins on their north edges only across the slices,
  where the top has M7 alone and no horizontal layer, so the report showed
  horizontal demand on gcells of no capacity.
* Between the template SRAMs. The 512 read-data pins of the two SRAMs face
  each other across an 8.64 um channel, and the return-bus launch register
  sits there with them. The nets that crowd it are the return bus
  (``rsp_data``) and the read data.

2. Fixes
--------

* The rows beside the slices are removed in the floorplan, so no top cell
  can be placed there. Two other forms were tried first and dropped. A
  placement region for the launch register, under the SRAMs, made global
  placement diverge (GPL-0305), and a placement blockage over the channels
  left the taps of those rows outside any row (DPL-0004, 3,520 cells).
* The global-route adjustment of the top is 0.10 on every layer. The top
  uses about 9% of its tracks, and the crowding is local.

3. Result
---------

A probe with the channel rows removed and the platform's adjustment still
read 4,507 of overflow after three extra iterations, now only around the
SRAM channel (x 190 to 220 um, y 90 to 150 um). With the adjustment of 0.10
the global route of the same database ended without overflow in 4 minutes
51 seconds, at 9.0% of the tracks:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1417409        116592            8.23%             0 /  0 /  0
   M6             1054287        182724           17.33%             0 /  0 /  0
   M7             1063936         47431            4.46%             0 /  0 /  0
   Total          7959842        716681            9.00%             0 /  0 /  0

4. Top on the rebuilt slice
---------------------------

The top was then built on the abstract of the rebuilt slice, with the scan
pins of each slice's chains on the north edge above that slice. Its stages
read as follows (setup at SS, hold at FF, from the stage reports).

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - Clock tree
     - placement estimate
     - +11.2
     - +2.7
     - 11,364
   * - Global route, before repair
     - global route
     - -101.4
     - -61.0
     - not read
   * - Global route, after repair
     - global route
     - -142.5
     - -9.4
     - 12,229
   * - Same database
     - placement estimate
     - +29.7
     - not read
     - 12,229

Setup repair at global route reached -1.7 ps on one endpoint; hold repair
then inserted buffers and legalized, after which the global-route estimate
read -142.5 ps on a single endpoint (TNS -144.2 ps) while the placement estimate of the same database read
+29.7 ps with the slices' inputs as the worst endpoints. Which of the two
the extracted routes follow was not known when this record was written.
The global route ended without overflow in 6 minutes 44 seconds.

The detailed route went from 9,756 violations after its first pass to
2,378, 2,017, 382, 205, 92, 50, 39 and 20, then to 2 and to 1 after its
fifteenth pass, the passes from the sixth on taking 5 to 30 minutes each
on a few tiles. It had not ended when this record was written, so
the top has no routed database, GDS or sign-off run from this build yet.
The router's report after its fifth pass puts every violation at the south
mouth of the channel between the template SRAMs (x 200 to 211 um, y 107 to
113 um), on M3 and M4 spacing, between the read data, the return bus and
the gated clocks of the APB staging buffer (64 byte gates), which the placer
put in that channel too:

::

   violation type: Metal Spacing
           srcs: net:clknet_0_u_template_table.g_stage\[10\].byte_clk net:clknet_0_u_template_table.g_stage\[6\].byte_clk
           bbox = (209.4300, 108.7150) - (209.4480, 108.7430) on Layer M3
   violation type: Metal Spacing
           srcs: net:u_template_table.u_low.read_data\[55\] net:clknet_1_0__leaf_u_template_table.g_stage\[11\].byte_clk
           bbox = (208.7280, 107.1650) - (208.7460, 107.1790) on Layer M3

5. Next
-------

The channel between the template SRAMs carries the 512 read-data pins, the
launch register and, by the placer's choice, the staging buffer with its
byte gates. The staging buffer needs only the SRAMs' write-data pins, which
are on the same edges, so the next floorplan keeps it out of the channel's
south mouth, or turns the SRAM pair so that the read data of each SRAM
faces outward into the open north band.
