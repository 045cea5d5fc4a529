tile-place-1: first synthesis and placement of the tile
=======================================================

This run took ``phasmid_tile`` with three ALU PEs from the RTL at commit
78c0d09 through synthesis, floorplan, global placement, detailed placement
and timing repair at the slow corner (SS, 0.63 V, 100 C), with scan flops,
the RTL's clock gates, 5% derates early and late, and 30 ps of setup
uncertainty. We also built the clock tree once, only to size the core from
the area after the tree and its repair.

Synthesis and ALU_PES
---------------------

The whole tile synthesized to 18,968 cells, 4,919 of them flops and 106
clock gates, in 2,976.7 um2 of RVT and LVT cells (no SLVT). That is 73% of
the 26,000 cells per tile in the plan, so ``ALU_PES`` stays at 3. Each ALU
PE is about 4,300 cells and 740 um2, and the SFU 4,000 cells and 785 um2.
One register bit goes because nothing reads it::

  u_sfu/u_divsqrt/quotient[17]  removed  -  -  -  unused

Core size
---------

The first floorplan used a core of 860 sites by 524 rows (46.44 x 141.48 um,
6,570.3 um2). After the tree and its repair, cells and taps covered 56.6% of
it, which is 3,719 um2. At 58% that area needs 6,412 um2. We took 850 sites
by 518 rows (45.90 x 139.86 um, 6,419.6 um2) and a die 0.54 um larger on
every side, 46.98 x 140.94 um, which is 1:3. The same flow then measured
57.8% after the tree. Routing and its repair will add a little, and fewer
hold buffers (below) would take some away, so the core is to be checked
again on the first routed layout.

Port budgets
------------

The east and west links and buses run flop to flop to the neighbour tile
across the 5 um channel, and the neighbours' clock pins are within 30 ps.
For setup, input and output delays must add up to at least
1176 - 30 + 30 + 4 = 1180 ps (period, less uncertainty, plus pin skew and
4 ps of channel), so each side takes 590 ps. For hold, one tile's flops can
be up to 71 ps later than the other's (30 ps between the clock pins, 26 ps
of 5% derate on the two 260 ps trees, and 15 ps on the part of the trunk
that the two tiles do not share). Both tiles keep 8 ps of hold uncertainty,
so the two minimum delays may add up to 8 - 71 = -63 ps at most. The output
side takes -40 ps, most of which the launching flop's clock-to-output (about
50 ps at SS) covers, and the input side -23 ps.

The feed, reset, scan and error ports come from or go to the top's strip
registers, whose clock may be 100 ps off the tile's (the skew limit). Setup
splits 1176 - 30 + 100 + 4 = 1250 ps into 625 ps a side. On inputs the
strip register's clock-to-output and the channel (45 ps) cover part of the
skew, which gives -55 ps. On outputs nothing covers it, and the strip
register's hold time (10 ps) adds to it, which gives -110 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay max (func, shift)
     - Delay min
     - Driver or load
   * - ``cfg_in_*``, ``res_in_*``, ``west_in_*``, ``east_in_*``
     - input 590 ps, 5002 ps
     - input -23 ps
     - BUFx2_ASAP7_75t_L
   * - ``cfg_out_*``, ``res_out_*``, ``east_out_*``, ``west_out_*``
     - output 590 ps, 5002 ps
     - output -40 ps
     - 2 fF
   * - ``feed_*``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - input 625 ps, 5037 ps
     - input -55 ps
     - BUFx2_ASAP7_75t_L
   * - ``tile_err``, ``scan_out``
     - output 625 ps, 5037 ps
     - output -110 ps
     - 5 fF

Results
-------

Timing met at every placement step. The repair after detailed placement
trades slack for area and leakage once nothing fails, which is why its
slack is lower than the step before it.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack
     - TNS
     - Utilization
     - Instances
   * - global placement (``3_3_place_gp``)
     - +76.9 ps
     - 0
     - 55.0%
     - 22,250
   * - port and design repair
     - +61.0 ps
     - 0
     -
     -
   * - detailed placement
     - +54.4 ps
     - 0
     -
     -
   * - its timing repair (``3_6_place_repair_timing``)
     - +44.4 ps, hold +3.1 ps
     - 0
     - 55.7%
     - 22,854
   * - clock tree and its repair (``4_cts``)
     - +21.8 ps, hold +10.0 ps
     - 0
     - 57.8%
     -

Instances include 1,556 taps. At ``3_6`` there are 4,761 LVT and 18,093 RVT
instances. The tree has 358 LVT buffers, and its insertion delay ran from 93
to 229 ps with the late derate, within the 260 ps budget.

The worst paths after placement and repair all lie inside the PEs and meet
the clock with room:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cells
     - Arrival
     - Slack
   * - ``u_sfu.u_divsqrt.sqrt_q``
     - ``u_sfu.u_divsqrt.remainder[13]``
     - 26
     - 1068 ps
     - +44.4 ps
   * - ``u_sfu.u_poly.s1_u[3]``
     - ``u_sfu.u_poly.s2_t1[15]``
     - 26
     - 1066 ps
     - +48.8 ps
   * - ``g_pe[0].u_pe.e1_b[9]``
     - ``g_pe[0].u_pe.e2_product_high[23]``
     - 22
     - 1064 ps
     - +49.6 ps
   * - ``g_pe[2].u_pe.e1_b[2]``
     - ``g_pe[2].u_pe.e2_product_low[23]``
     - 28
     - 1052 ps
     - +57.8 ps

Placement regions
-----------------

The plan stacks the SFU at the bottom beside the feed pins and the ALU PEs
above it, each in a region sized from its own cell area. We tried that with
regions during global placement only (the placer keeps every other cell out
of a region, and clock and repair buffers can join none), once for all four
units with free columns along the side edges for the shared logic, and once
for the SFU alone. Neither helped, so the flow places freely. Left to
itself, the placer puts ALU PE 0 beside the feed pins, PE 1 and PE 2 above
it and the SFU at the north end.

.. list-table::
   :header-rows: 1

   * - Placement
     - Global
     - Detailed
     - Repaired
     - Wire after detailed placement
     - After the tree
   * - free
     - +76.9 ps
     - +54.4 ps
     - +44.4 ps
     - 112,965 um
     - +21.8 ps, 57.8%
   * - four stacked regions
     - +21.3 ps
     - +22.0 ps
     - +35.8 ps
     - 137,733 um
     - +31.3 ps, 58.5%
   * - SFU region at the bottom
     - +33.7 ps
     - +47.0 ps
     - +54.2 ps
     - 116,681 um
     - +23.2 ps, 57.7%

Faults found and fixed
----------------------

The floorplan check failed on the first placed tile::

  FAIL every supply pin of 22422 instances on its net: not scan_in_buffer_0/VDD,
  scan_in_buffer_0/VSS, scan_in_buffer_1/VDD, scan_in_buffer_1/VSS, scan_out_buffer_0/VDD

The flow buffers ports before global placement, when the scan ports have no
loads yet, so the stitching script adds their buffers itself, and those
were made after the supply connections. The script now connects supplies
at its end.

The stock repair after detailed placement reads the libraries afresh and
so sized into the barred cells (A2O1A1Ixp33, AOI221xp5, and HB delay cells
for hold). A hook applies the barred list before it. That step's slack went
from +72.5 to +44.4 ps and its hold buffers from 227 to 604, but it now
matches the rest of the flow.

After the tree's repair the chain check broke at 482 flops: repair had
moved a scan input behind an inverter pair that the flop's fan-out already
had. The check now follows chains through buffers and inverters, so a
chain's polarity can change from one layout to the next.

Checks and CI
-------------

``make ci-layout-tile`` (synthesis, global placement, constraint checks in
func, shift and the flow's mode, the floorplan check and equivalence of the
globally placed netlist with the RTL) took 44 s from an empty build folder.
The floorplan check fails on a DEF with one east pin moved by one track::

  FAIL 212 west-east pin pairs, largest height offset 0.048 um

and the constraint check on an SDC whose error-bit ports are misspelt::

  [WARNING STA-0366] port 'tile_error[*]' not found.
  CHECK mode func unmatched_constraints 1 setup_warnings 2

The sign-off command's early run on the globally placed DEF passed lock,
taps, exceptions and constrained, and failed sdc only because the tile's
sign-off configuration gives no ``[[timing.port]]`` budgets, drivers or
loads yet.

Not checked
-----------

Nothing was routed, so slack rests on placement estimates, and hold at the
fast corner after extraction, slew, the drop and the final utilization are
open. The tree was built only for sizing. It has 135 ps of skew, so the
30 ps spread that sign-off allows for registers on port paths is not met
yet, and it needed 1,755 hold buffers, most of them on scan inputs.
Stitching the chains again along the tree's leaves, or freeing the HB delay
cells for hold, should cut that number, and the core would then be sized
again. Equivalence covers the functional mode only (``scan_en`` held low),
and no shift simulation ran through the chains.
