synth-repair-01: size of the repaired slot control and track front end
=====================================================================

The repair of slot control and the track front end (commit 011662b) adds
logic to a block whose outline is frozen at 44% utilization for the base
revision, with the final revision held to 48% at most, spares counted
(specification, section Floorplan). We synthesized the base revision three
times while the repair was written, with ``make synth VARIANT=base
THREADS=4``, and placed two of them against the RTL before the repair.

.. list-table::
   :header-rows: 1

   * - build
     - area with banks
     - track front end (32)
     - slot control
     - placed utilization
   * - before the repair (a735532)
     - 1,656,512 µm²
     - 165,154 µm², 8,331 cells
     - 6,138 cells
     - 42.29%
   * - first repair: own end compare, own jump compare, a third base mux
     - 1,691,586 µm²
     - 187,855 µm², 10,426 cells
     - 6,746 cells
     - 44.00%
   * - slot control gives R as the head base while none is held
     - 1,686,589 µm²
     - 182,168 µm²
     - 6,831 cells
     -
   * - one compare of the pointer with the start base, no own base adder,
       head_done registered in slot control
     - 1,669,599 µm²
     - 165,041 µm²
     - 6,785 cells
     -

The first build added 710 µm² to every track: a compare of the pointer with
its own base plus ``DS_LEN`` for the end of the data set, a compare of the
start base with the pointer for a jump, a third level of the start base
multiplexer and two event flops. Placed, it read 44.00%, and with the growth
of 2.4 points that the base revision had from placement to its final layout
(42.29% to 44.71%) it would have ended near 46.4%, over the 46% that the
utilization check allows. The placement check's 41.5 ± 2% would have failed
in CI as well.

The start base of a track is either the head base or head_next, so the end
of its data set is its pointer at that start base, both symbols in. One
compare serves both the end and the jump, and the track's own base adder,
which only the old start rule used, goes. With R given as the head base while
no track holds a base, one multiplexer level remains. head_done is reported
without a flop in the track and registered in slot control together with the
head generation it was seen at. The track front end came back to its former
size, and the repair costs 13,087 µm² (0.8%), most of it in slot control
(``flush_missing``, ``head_distance`` and the hand-over and release terms).

The layouts of the repaired RTL (runs signoff-base-11 and signoff-final-08)
give the figures that count.
