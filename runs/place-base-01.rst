place-base-01: first placement of the full RTL
==============================================

The first full RTL was synthesized (41,937 cells, 7,137 flops, 708,940 um2 of
standard cells) and taken through global placement, placement buffering and
detailed placement with the floorplan of the flow settings: a core of
1,519.20 x 1,897.56 um, the 16 banks in two columns of facing pairs, and the
scan flops swapped in and stitched into eight chains. The run used a copy of
``rtl/`` taken before the first commit, so the commit column is empty.

The placement checks and the floorplan check passed. Placed standard cells come
to 880,777 um2, 44.9% of the core less the banks. The placer's last overflow was
0.098 and its routing estimate put the worst 1% of the bins at 1.15 of capacity.

Timing at the slow corner, with ideal clocks, 5% derates and the SDC's
uncertainty, missed by far:

.. code-block:: text

   Startpoint: u_slot.bank_phase[0]$_DFF_PP0_
   Endpoint: gen_bank[6].u_bank_write.ev_drop$_DFF_PP0_
      0.824    0.824 ^ u_slot.bank_phase[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.896    2.640 ^ _35575_/X (sg13g2_buf_1)
      0.726    3.365 ^ _35637_/X (sg13g2_buf_2)
      1.049    8.762 ^ _69175_/Y (sg13g2_o21ai_1)
     -2.271   slack (VIOLATED)

All 20 worst paths start at ``u_slot.bank_phase`` and end at the drop and write
flags of the bank write units. The phase is one 2-bit count in the slot control
that selects the track in all 16 rotations, so it drives several hundred mux
selects across the west strip. Placement buffering built that tree from
``buf_1`` and ``buf_2`` cells at 0.3 to 0.9 ns a stage, and nothing repaired
setup before the clock tree.

The fix was in the flow (place-base-02). A copy of the phase register in each
bank write unit would remove the broadcast altogether, and is noted for the RTL.

Hold at the fast corner (-0.453 ns) is before the clock tree and hold repair, so
it is not a finding yet.
