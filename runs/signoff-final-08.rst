signoff-final-08: the repaired final revision, first layout, FAIL on electrical
===============================================================================

The final revision of the repaired RTL (``eco/apply_final.sh``: the erasure
ranking and ``eco/final_revision.patch``), with its tapeout stage of spare
cells, laid out anew from synthesis at 6 threads at commit b634c82. The
routed DEF was sha256 ``b9b4a13d``; the global route ended with 3 gcell edges
over their adjusted capacity (free tracks left), detailed routing with no
marker.

The record run (record-final-08, ``--record --only`` the recorded checks)
read setup +0.211 ns, hold +0.065 ns and 47.27% utilization, spares counted
(48 clusters, 864 cells). The whole sign-off at the release bars failed one
check:

.. code-block:: text

   FAIL  electrical   port_buffers: 1 port meets logic with no buffer (scan_in[2])

The setup repair after placement had removed ``scan_in_buffer_2`` and left
``scan_in[2]`` on a flop's scan input. Commit 92cdec7 marks every scan port
buffer do-not-touch once the stitch has connected and placed it. The layout
built again at 8 threads had all 16 scan port buffers; its whole sign-off was
cut off with the machine before it ended, so it gave no result. The layouts
of the release run that follows carry the figures that count.
