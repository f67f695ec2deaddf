=====================================
Epazote-WLX 1.2 GHz speed grade
=====================================

The 1.2 GHz grade runs the core clock at 833 ps on the compact six-lane
outline, with the RTL of release 1.1 and every other target unchanged
(specification, section 15). This record gives the runs that planned and
closed it: the release 1.1 layouts timed at the grade's period, the grade's
tile and compact top, and their sign-off.

1. Release 1.1 layouts at 833 ps
================================

Before any layout of the grade, the scripts of the grade were shown to
leave the released levels as they were. On commit d5cebdc, with ``build/``
linked to an empty folder on a new machine, ``make gds-tile views-tile``
and ``make gds-compact views-compact`` rebuilt the tile and the compact top
from the RTL. Their routed DEFs and netlists have the SHA-256 of the
release 1.1 builds, which a build of release 1.1's own scripts gave on the
earlier machine:

===========================================  ====================================================================
File                                         SHA-256 of both builds
===========================================  ====================================================================
``build/wlx_tile/final.def``                 cfd74b85e3cf80e44233b92baea6951fe743b5a8035ead28cde6f1161df771f7
``build/wlx_tile/final.v``                   07893bbe96458c7efbc15dcf18f78b2f768618dcce43795dfe958e28685aeb16
``build/wlx_top_compact/final.def``          0e3b7e8a14cffe1d8b010e6074134203afc8d41610f50be15b9db1a3940c2c66
``build/wlx_top_compact/final.v``            a625f399214f5d6e5118aa34b04533b8936334b0758b889c1fc3ff3c2067e93f
===========================================  ====================================================================

``make plan`` (``scripts/plan/retime.tcl``) then timed both routed layouts
on their own extracted wires with the grade's constraints, one corner a
session, and sorted every endpoint within 100 ps of failing by the class of
its path. The tile misses setup at SS on 2,804 endpoints, all inside its
units:

::

    retime: wlx_tile setup at slow, 2804 failing endpoints
      unit u_datapath                        402       -35.7  u_datapath.units[3].u_fma.y[2] -> u_datapath.extend_x[19]
      unit u_datapath.u_clip                 163       -35.9  u_datapath.units[0].u_fma.y[29] -> u_datapath.u_clip.start_parameter[9]
      unit u_datapath.u_screen               180       -35.8  u_datapath.units[4].u_fma.y[4] -> u_datapath.u_screen.to[16]
      unit u_datapath.units[5]               274       -40.8  u_datapath.units[5].u_fma.product_sum_s2[1] -> u_datapath.units[5].u_fma.magnitude_s3[61]
      worst slack -40.8 ps, total over the failing endpoints -64534.1 ps

The compact top misses setup at SS on 293 endpoints, all inside the hub's
units:

::

    retime: wlx_top_compact setup at slow, 293 failing endpoints
      SRAM write                               0        20.6  u_collect.g_lane[3].u_buffer.read_pointer[1] -> u_reorder.g_bank[4].u_ram.u_ram/wdata_in[21]
      ports in                                 0         4.6  quad_ready -> u_reorder.u_skid_gate.u_icg/ENA
      unit u_broadcast                        27       -50.9  u_feeder.send_valid -> u_broadcast.bus_inverted[47]
      unit u_collect                          13       -49.1  u_collect.g_lane[1].u_buffer.read_pointer[0] -> u_collect.g_lane[0].u_buffer.stored[1]
      unit u_feeder                          162       -50.4  u_feeder.head_valid -> u_feeder.u_choice.chosen_q[0]
      unit u_reorder                          91       -50.2  u_collect.g_lane[0].u_buffer.read_pointer[0] -> u_reorder.quad_inverted[344]
      worst slack -50.9 ps, total over the failing endpoints -7766.9 ps

No path to or from a port, a tile or an SRAM fails, and no asynchronous,
crossing or scan path does. The SRAM reads, the tiles' pins and the outputs
keep more than 99 ps. Hold does not change with the period: the tile keeps
+5.4 ps at FF (``vin_data[22]``) and +27.9 ps at SS, and the compact top
+12.9 ps at FF (``u_ahb``) and +43.3 ps at SS. Every miss lies within 51 ps,
on registers of one clock inside one unit, so the grade's plan
(specification, section 15) closes them with Vt, sizing and buffering in the
grade's own synthesis and repair, and plans no placement bound, useful skew
or logic change.
