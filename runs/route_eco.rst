Route ECO
=========

1. Stage
--------

``flow/common/route_eco.tcl`` runs after the route repair and before the
final stage, at both levels. It reads the routed database with the
parasitics of the detailed route (one SPEF read for each of SS and FF) and
runs ``repair_design`` 10% inside Liberty's slew and capacitance limits with
every flop, latch and clock-gate master barred, so that only buffers are
added and combinational cells resized. The unchanged cells are locked while
the detailed placer legalizes the new ones, with a site of padding at each
side; the nets whose pins changed or moved lose their wires, the
incremental global route gives them guides, and the detailed router routes
them. A level with nothing to repair passes through unchanged.

2. Runs on the slice
--------------------

* First form, with flops allowed to resize: 17 slew violations, 10 flops
  resized from SDFHx1 to SDFHx2 (moving up to 4.6 um) and 4 buffers. The
  router stopped in its first pass with ``[ERROR DRT-1231] Pin
  u_ingress.store_wr_data[139]$_DFF_P_/SE does not have access point``. The
  resized flops had put the scan-enable net among the nets to route again.
* Flop masters barred: 14 buffers, 28 nets to route again. The router
  stopped on the same pin, which lies about 25 um from the nearest new
  buffer. Removing the wires of every net on a cell within 5 um of a new
  buffer as well (1,307 nets) and routing again stopped on it again, as did
  computing the access points again (``pin_access``) first. ``pin_access``
  alone on the unchanged database, and after the ECO's placement changes,
  passed, so the stop happens inside the router's passes; its cause was not
  found.
* Kept form: on the stop, every signal wire is removed and the router routes
  the level again on its guides. The slice routed clean in one run of 31
  minutes (8,019 violations after the first pass, 0 at the end).

Figures of the final slice after the ECO (stage report, extracted):

::

   report_stage: 10_final SS setup 15.714651864849428 hold 17.99096989690972, FF setup 175.28931154462813 hold 10.96725492585575

Sign-off then read 1 pin over the slew limit (325.9 ps at ``_19511_/A2``,
which read 328.6 ps before the ECO), where the slice before this build had
11 (worst 397.5 ps).

3. On the top
-------------

In a trial on the earlier slice abstract, the ECO found 305 nets over
288 ps, resized 73 cells and added 4 buffers, 154 nets to route again; the
router stopped in its third pass on ``u_template_table.g_stage[32].
stage_byte[1]$_DFF_P_/D`` without an access point and went on to the full
route. That trial was stopped there. The top's repair margins before routing
were raised so that the ECO finds less to do (top_route.rst).

4. Later runs
-------------

The slice built with the upsizing and hold steps, and the top's ECO run
whose new buffer on the return bus made setup far worse, are recorded in
slice_closure.rst and top_route.rst (sections 9 and 10).
