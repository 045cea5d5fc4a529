model-timing-1: timing models against their blocks
==================================================

The hand-off set carries a timing model of each level at SS, TT and FF, and
the top's own flow already times the tiles through the tile's model. Until
this run nothing had read either model back against the netlist it was
written from. ``make model-timing`` now does that for both levels, in func
and shift at SS and FF, on the final layouts of run make-signoff-4 (commit
628b781); the script came with the commit that adds this record.

Each session pair reads the level's constraints in one mode. The block side
times the final netlist with its parasitics (the top with the tile's model
in each tile, as in its own flow). The model side wraps one instance of the
model in a module with the block's port declarations. Both read the
constraints before the clock tree counts as built, so every port budget
counts from the clock edge at the block's clock port. That is the reference
a model can reproduce, but it is not the sign-off reference (the mean
register arrival), so these slacks are not sign-off figures. Every signal
port gets its worst setup and hold slack on each side, and the model may be
at most 5 ps optimistic, about the error of interpolating its tables.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, corner
     - Port checks
     - Without a path
     - Model optimistic by
     - Model pessimistic by
   * - tile
     - func and shift, SS
     - 1238
     - 4
     - 4.6 ps
     - 5.4 ps
   * - tile
     - func and shift, FF
     - 1238
     - 4
     - 3.8 ps
     - 4.4 ps
   * - top
     - func and shift, SS
     - 736
     - 10
     - 3.0 ps
     - 3.3 ps
   * - top
     - func and shift, FF
     - 736
     - 10
     - 2.0 ps
     - 2.6 ps

The ports without a path are the same on both sides: ``scan_en`` and
``test_mode`` (held by case analysis), and at the top ``rst_n``,
``presetn`` on hold and the two unread low bits of ``apb_paddr``.

Two things came out that the integration notes now state. The models are
written without derates, and they match the block only when the chip's
derates apply to their arcs. Read that way, the match is as above; without
them the top's model is up to 43 ps optimistic. The top's reset inputs are
bounded with ``set_max_delay -ignore_clock_latency``, while the model's
setup arcs hold the clock insertion, which such a bound cannot take out. The
model reads more slack there than the block does:

.. code-block:: text

   NOTE rst_n setup not judged: model slack 1175.2 ps against the block's 1023.1 ps
   NOTE presetn setup not judged: model slack 1187.4 ps against the block's 1108.6 ps
   CHECK model phasmid_top func SS: 0 failed

These two setup checks are listed and not judged. The block's own bound on
them passes with the slack shown, so the chip only has to keep its wire to
those pins within that slack.

The check was seen to fail: the top's TT model timed against the SS block
gave 365 failures (model up to 465 ps optimistic), and a session without
its netlist variable stops with ``FAIL MODEL_NETLIST is not set``. Not
checked: the TT models, and any path exception that a chip might add
through the model's pins.
