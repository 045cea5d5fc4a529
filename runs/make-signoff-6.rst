make-signoff-6: both levels laid out again after the tag and crossing mends
===========================================================================

Two RTL faults were mended at d0c2352: the tile's tag register now loses
its valid bit on a STOP word (run stop-drain-1), and the command crossing's
held command bits have no reset and load only with a raised request (run
cdc-hold-1). Both change the netlists of laid-out levels, so both levels
were laid out again from synthesis rather than patched, since the earlier
databases were no longer at hand. ``make signoff SIGNOFF_FLAGS=--record``
ran as one command in a fresh clone of commit 6315479, placed beside the
locked limits, with an empty build folder and an empty home. The flow
scripts, constraints and settings were those of make-signoff-5. The
command took 53 minutes and stopped in its last step, the model timing
check, as described below.

.. code-block:: text

   SIGNOFF PASS phasmid_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS phasmid_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS setup WNS +38.2 ps, TNS 0.0 ps        (flat, func, SS)
   PASS hold WNS +10.0 ps, TNS 0.0 ps         (flat, func, FF)
   FAIL east_in_data[25] hold: model slack -98.2 ps against the block's -105.6 ps
   make[1]: *** [Makefile:174: model-timing-tile-func-SS] Error 1

Both levels are signed off, on the bench with the new ``stop_drain``
sequence, and every own check before the model timing check passed: flat
timing in both modes at SS and FF, clock balance, Vt share, scan chains and
their shift, the reset run, pin alignment and the floorplan checks. The
hand-off set was written. Most figures moved by a few picoseconds, the
clock insertion by 21 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-5 (b8fae44)
     - make-signoff-6 (6315479)
   * - tile setup, hold (sign-off)
     - +53.1 ps, +5.8 ps
     - +50.5 ps, +4.4 ps
   * - top setup, hold (sign-off)
     - +116.3 ps, +5.4 ps
     - +118.8 ps, +7.5 ps
   * - flat setup (SS), hold (FF)
     - +40.9 ps, +9.6 ps
     - +38.2 ps, +10.0 ps
   * - clock skew at SS, FF
     - 28.1 ps, 26.5 ps
     - 30.2 ps, 24.8 ps
   * - clock insertion at SS
     - 442.9 ps
     - 463.8 ps
   * - neighbouring tile clock pins
     - within 2.4 ps
     - within 1.5 ps
   * - cells after synthesis, tile and top
     - 18,990 and 15,535
     - 18,935 and 15,524
   * - tile utilization
     - 58.21%
     - 58.16%
   * - power, tile and top with its tiles
     - 4.25 mW, 75.2 mW
     - 4.26 mW, 75.4 mW
   * - static IR drop, tile and top
     - 0.23%, 1.28%
     - 0.21%, 1.28%
   * - coverage, lines and branches (top)
     - 97.1%, 96.6%
     - 97.1%, 96.6%
   * - mutants caught, top (tile)
     - 100%, 90% (96.7%, 100%)
     - the same

After synthesis the tile has 55 cells fewer and the top 11, although the
tile's RTL only gained the clear of one flop and the top's lost the reset
of 75. We did not trace the difference cell by cell. The record check
wrote the new figures to ``runs/signoff.csv``.

Model timing
------------

The model timing check (run model-timing-1) compares each level's timing
model with its netlist port by port and allows the model to be 5 ps
optimistic. The top's models pass at both corners (at most 4.2 ps
optimistic), and the tile's pass at FF (5.0 ps). At SS the tile's model
reads the hold slack of nine ``east_in_data`` inputs 5.4 to 7.4 ps more
optimistically than the block, in both modes, so the check fails there. We
left the tolerance as it was.

The cause given in the next paragraph is wrong. Path reports on this
run's layout (run model-timing-2) trace the difference to the drivers of
long port nets, which the model holds as lumped pin loads.

Each of these inputs goes through an input buffer and one gate to a link
register (``u_link.east_link_data``), which sits at the end of a clock
branch of 206 ps. In the block the 5% late derate lengthens that branch and
the early derate shortens the data path, so the hold check loses 17.3 ps to
the derates on ``east_in_data[25]`` (-105.6 ps against -88.3 ps without
them). The model holds the branch and the data path inside one hold
constraint arc, which a cell delay derate does not reach, so only the part
of the path outside the model is derated. The remaining 7.4 ps is the
derate on the part of the branch and path inside the model. In the layout
that model-timing-1 measured, the same difference was at most 4.6 ps; we
did not compare the two layouts' clock branches. The slacks are against the
clock edge at the tile's pin, not sign-off slacks. Hold binds at FF, where
the model stays within the tolerance, and the flat timing of the top with
every tile netlist passes hold by +10.0 ps at FF and +34.8 ps at SS.

``make signoff`` therefore ends with an error until the tile's model holds
the derates on its check arcs or the link registers' clock branch gets
shorter. The check stays as it is, and the miss is listed in the README
and in ``signoff/pending`` (``model_timing_tile_ss``). The
other model timing sessions were run afterwards with ``make -k
model-timing`` on the same build: tile FF and top SS and FF passed.

The layout picture in the README was drawn again from this run's top.
