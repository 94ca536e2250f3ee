Top placement
=============

The top places 16 tile instances from the tile's LEF and per-corner Liberty
views (written from the placed tile, one corner a session), the eight banks
and the top's own logic (``make top-place``).

The first placement of the complete top missed by 217 ps, with a total of
-26.9 ns over 360 endpoints. The paths read in the report were RTL causes: the
sticky fault flag gathered from 16 read engines in one cycle across the spine
(650 to 700 ps of logic and about 170 ps of wire), the hazard table's clock-gate
enables fed from the engines (-80 ps over 159 endpoints), the neighbor list
generator (about 680 ps of logic), and ``op_tvalid`` feeding logic before its
first register after a 550 ps input budget. A timing repair at the end of
placement (``flow/hooks/place_finish.tcl``) took the top to -47.2 ps.

The top RTL of commit 1a5dd0e was reworked for timing by its author, and its
placement meets the
slow corner::

   worst slack max 54.01
   tns max 0.00
   worst slack min -16.79
   Startpoint: u_controller.g_tile[0].u_engine.request_bank[2]$_DFFE_PP_
   Endpoint: u_controller.g_tile[14].u_engine.request_bank[2]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - figure
     - first top RTL
     - commit 1a5dd0e
   * - top's own cells (synthesis)
     - 43,024
     - 44,659
   * - flip-flops
     - 14,402
     - 14,638
   * - placed setup WNS, SS
     - -217 ps (-47.2 after repair)
     - +54.0 ps
   * - placed hold WNS, ideal clocks
     - not read
     - -16.8 ps

The die is 742.6 x 247.9 um (3.00:1), the channels between tiles 2.16 um and
the spine 59.9 um tall. The floorplan check passed on both levels. The worst
path is the bank arbitration from one tile's read engine to another's, which
has the least margin for the clock tree and routing. The top's own four scan
chains hold 3,655 and 3,656 flops in the CI run of commit 77f4396, because the
top has 14,623 scan flops
against the plan's estimate of about 5,500; the plan sets no length for them.
Hold at the bank write-data pins (-15 ps) is left to the clock tree stage.

.. image:: pictures/top_place.png
