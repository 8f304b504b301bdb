handoff-02: hand-off views of the signed-off layouts
====================================================

The ``make signoff`` of runs signoff-base-04 and signoff-final-01 ended with
``make handoff-all`` and ``make handoff-check`` on the layouts it had just
signed off (base DEF sha256 ``8a2f6741``, final ``0a6ea659``). The views and
the check are those of run handoff-01; only the layouts are new.

Each revision's views were read into a fresh OpenROAD session for each mode
and corner, without the sign-off command's files: the technology, cell and
SRAM LEFs with the block's abstract, the cells' Liberty, the netlist, the
corner's SPEF and the delivered SDC. Their worst paths equal the sign-off's
on the same DEF:

.. code-block:: text

   revision  mode   corner  setup, views  setup, sign-off  hold, views  hold, sign-off
   base      func   slow    +0.3924       +0.3924          +0.3297      +0.3297
   base      func   fast    +2.0630       +2.0630          +0.1007      +0.1007
   base      shift  slow    +5.8038       +5.8038          +0.3297      +0.3297
   base      shift  fast    +6.8866       +6.8866          +0.1007      +0.1007
   final     func   slow    +0.3360       +0.3360          +0.3475      +0.3475
   final     func   fast    +2.0384       +2.0384          +0.1190      +0.1190
   final     shift  slow    +5.9284       +5.9284          +0.3476      +0.3476
   final     shift  fast    +6.9209       +6.9209          +0.1190      +0.1190

Through the 14 sample ports of each session, the delivered SDC alone and the
project's SDC with the sign-off helper give the same slack, 224 of 224 (for
example ``trk``, ``out``, AHB and scan ports, both edges, both modes, both
corners, both revisions).

The two revisions' pins are identical:

.. code-block:: text

   pin order: identical, 625 pins
   abstract: identical outline 1582.08 x 1976.94 um, 627 pins, 661 shapes
   final: ondes_rsd_slow.lib has the abstract's 625 signal pins
   compare_pins: base and final: PASS

Not checked here: the timing models were compared with the abstract's pins
only, not timed in a chip-level session, and the GDS in the views is the
flow's, which the sign-off's DRC and LVS read; the copy itself was not read
again. The typical corner has no views.
