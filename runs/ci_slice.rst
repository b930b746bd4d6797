CI target
=========

1. Run
------

``make ci`` builds the slice from a clean ``build/flow`` through global
placement and then runs ``scripts/check_no_128x64``, ``scripts/check_placed``
with both constraint files and ``scripts/check_floorplan``. From a clean
build it took 3 min 29 s on 4 threads, global placement being 103 s of it.
Run again with nothing changed, it reran no stage and took 25 s for the
checks alone. A file touched without a change of content reran nothing.

The last run read:

::

   setup WNS        33.4 ps
   PASS check_setup func.sdc     0 faults
   PASS check_setup shift.sdc    0 faults , 3807 endpoints behind open clock gates
   PASS utilization              47.4% of the core less macros (3199 um2 of 6754 um2), target at most 52%
   PASS scan chains              4 chains expected, broken {}, 4509 of 4509 flops chained
   CHECK FLOORPLAN PASS

In shift mode every ICG has SE at 1, and OpenSTA then passes no clock edge
through it, so the registers behind the gates launch nothing and their
endpoints read as unconstrained. ``check_placed`` lists those endpoints and
does not fail on them, because sign-off times them. Any other unconstrained
endpoint fails.

2. Bad inputs
-------------

Each check was seen to fail on a bad input kept under ``tests/cases``. The
commands and the lines they printed are listed below.

::

   scripts/check_no_128x64 tests/cases/netlist_128x64.v
   FAIL tests/cases/netlist_128x64.v names fakeregfile_128x64        (exit 1)

   IPF_INPUT=build/flow/ipf_slice/5_global_place.odb \
   IPF_OUTPUT=build/flow/cases/swapped_pins.odb \
   openroad -no_init -exit tests/cases/swap_two_pins.tcl
   scripts/check_floorplan ipf_slice build/flow/cases/swapped_pins.odb
   FAIL pin order south              1 out of order {rx_tdata[254]}
   CHECK FLOORPLAN FAIL (2)                                          (exit 1)

   scripts/check_placed ipf_slice build/flow/ipf_slice/5_global_place.odb tests/cases/unmatched_port.sdc
   FAIL check_setup unmatched_port.sdc 5398 faults There are 869 input ports missing set_input_delay. ...
   FAIL unmatched names      [WARNING STA-0366] port 'rx_tdata_missing' not found.
                                                                     (exit 1)

3. Not checked
--------------

Cells are not legal at global placement, so the macro keep-out is judged by
the row halos there and by the cells themselves only once they stand on rows
(after detailed placement). The power grid is checked for connection, not
for drop.
