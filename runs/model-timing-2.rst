model-timing-2: why the tile's SS model missed, and the layout mend
====================================================================

Run make-signoff-6 ended in the model timing check: at SS the tile's
timing model read the hold slack of nine ``east_in_data`` inputs 5.4 to
7.4 ps better than the tile's netlist, against the check's 5 ps. That
record put it down to the cell delay derates, which a constraint arc of
the model does not take. Path reports on that run's layout show otherwise,
and this record gives what they show, the mends and what the check read
on the layouts of this tree.

Cause 1: long port nets
-----------------------

The hold path of ``east_in_data[25]`` at SS in func, on the tile's netlist
and on its model in the check's wrapper, both with the tile's constraints
and its driving cells (``scripts/model_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Block (netlist and SPEF)
     - Model
   * - driver of ``east_in_data[25]``, 18.3 fF on the port
     - 25.6 ps
     - 36.5 ps
   * - driver of ``clk``, 11.3 fF on the port
     - 14.4 ps
     - 18.1 ps
   * - the rest, inside the block: clock branch, hold time and data path
     - 85.8 ps
     - 85.6 ps (constraint table)
   * - hold slack
     - -105.6 ps
     - -98.2 ps

The part inside the block agrees within 0.2 ps, derates and all. The
difference lies in the two drivers outside. The input buffer ``input86``
stood 90.9 um from its pin, and the clock's root buffer 78.2 um from the
clock pin. The block's SPEF gives each driver that wire as a resistive
net, whose far capacitance it partly does not see. The model holds the
wire in the pin's capacitance, a lumped load, on which the same driver is
slower: 10.9 ps on the data side and 3.7 ps on the clock side, 7.2 ps net
for hold. The tile's input buffers stood up to 99 um from their pins, since
the placer puts a buffer between its pin and its loads, and the failing
ports were those with the longest port nets. At the top, the worst model
figure (in_data[5], 4.2 ps) was on its longest port net too (115 um).

Mends
-----

- After global placement, each port's buffer moves beside its pin and its
  net becomes don't-touch, so repair neither buffers the net nor removes
  the buffer (``flow/common/port_buffers.tcl``, both levels). The top's
  ``out_ready`` fed one gate with no buffer, and now gets one there.
- Before the tree they are locked. In the first layout with the move, the
  setup repair after the tree, which moves cells along late paths and off
  sagging supply rails, took nine of the tile's output buffers 10 to 25 um
  from their pins (``flow/common/lock_port_buffers.tcl``).
- After the tree, a buffer of the tree's largest size stands beside each
  clock pin ahead of all the pin's loads (``flow/common/clock_port_buffer.tcl``).
  It adds about 20 ps to the tile's mean clock arrival, so the top's
  ``TILE_CLOCK_LATENCY`` went from 186 to 204 ps, the tile's mean clock
  arrival at SS as its sign-off reads it.
- ``scripts/check_floorplan.py`` checks that every cell on a port net
  stands within 10 um of the pin (clock ports once the tree is built). On
  make-signoff-6's tile it fails: 344 cells, the furthest 98.8 um away.

Tries that failed on the way:

- The top's first layout with the clock pin buffer stopped in the tree
  step with ODB-0369: the trunk cells are don't-touch, which bars joining
  the trunk's head to the buffer's net. The script now lifts the flag
  while it joins a load and sets it again.
- The top's ``out_ready`` had no buffer, so the first top layout left it
  out and a repair buffer ended 55.1 um from the pin, which the new check
  failed. Moving the one gate it feeds to the pin instead stopped the ECO
  step with RSZ-3003, which buffers every unbuffered input and could not
  on a don't-touch net. The port now gets a buffer of its own.

Cause 2: gates that switch as one under scan_en = 0
---------------------------------------------------

With the port nets short, the first tile layout of this tree still failed
at SS in func on one port: ``res_in_valid`` hold, model -119.6 ps against
the block's -124.9 ps, every other port within 0.3 ps. In shift, and in the
flow's mode, the block read -119.7 ps. On the block's path, gate
``u_result._0536_`` (AO32) has two inputs that both follow
``res_in_valid``, and with ``scan_en`` held at 0 the layout tool takes
them as switching together, which makes the gate 5.5 ps faster for hold
(``report_dcalc`` prints the reduction in func, not in the flow's mode or
with only ``test_mode`` held). The views were written in the flow's mode,
with ``scan_en`` free, so they could not hold it.

The views are now written in the func mode (``flow/common/write_abstract.tcl``).
Written so by hand on the same layout, the tile's SS view read 0.1 ps
optimistic in func and in shift, and 5.1 ps pessimistic in shift, where the
gate does not switch as one. One with only ``scan_en`` held read the same.
The func view keeps every scan-input check, which does not depend on
``scan_en``. It lacks two arcs of 1240: the setup arcs of ``scan_en`` and
``test_mode``, which both sign-off modes hold constant. The top's views do
not change with its driving cells: written with and without them, its SS
view came out the same byte for byte.

Result
------

``make model-timing`` on the layouts of run make-signoff-7, which laid out
both levels from a clean checkout of commit 5a9f6af:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Model optimistic by
     - Model pessimistic by
   * - tile
     - func, SS and FF
     - 0.1 ps, 0.1 ps
     - 0.8 ps, 0.4 ps
   * - tile
     - shift, SS and FF
     - 0.1 ps, 0.1 ps
     - 5.3 ps, 2.7 ps
   * - top
     - func and shift, SS and FF
     - 0.1 ps, 0.1 ps
     - 0.8 ps, 0.5 ps

The same figures came out of the working tree's layouts before that run;
the tile's final netlist there and in make-signoff-7 is the same file.
