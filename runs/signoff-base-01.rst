signoff-base-01: first whole sign-off run
=========================================

The layout was rebuilt from the committed RTL (a new reset structure in the
bridge and the length check in the Berlekamp-Massey unit) with the grid fixes of
route-base-02: TopMetal1 pairs every 88.3 um from 15 um, and a bank-grid halo
of 1 um at the pin and back edges. The global route ended with two gcell edges
one track over, the detailed route with no marker, and the ECO mended the hold
misses that extraction showed (worst -0.05 ns before, +0.10 ns after, in the
flow's view). Standard-cell area 915,447 um2 (44.9%).

``signoff run signoff/ondes_rsd.toml -j 8 --out build/signoff/full``:

.. code-block:: text

   FAIL  electrical   14 of 19 items passed, 240 s
     fail capacitance/func/slow_1p08V_125C: 4 pins over; worst rebuffer17086/X
          335.5 fF (at most 300), rebuffer9927/X 317.7 fF (at most 300)
     fail port_buffers: 2 ports meet logic with no buffer or pad between:
          scan_in[3], scan_out[4]
   FAIL  slack        39 of 42 items passed, 243 s
     fail recovery/shift/slow_1p08V_125C: -3.8751 ns (at least 0), rst_n to
          u_ahb.u_ready_sync.stage1$_DFF_PP0_/RESET_B; 16 of 2334 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed

Every other check that finished passed: lock, design, size, placement,
structure, grid, antenna, bench, crossings, equiv, macros, parasitics, corners,
coverage, gatesim, power, exceptions, constrained, sdc, rtl and mutants. The
workload draws 65.6 mW at the typical corner, a fifth of the 333 mW estimate
that sized the grid.

=====================================  ===========  ===========
Timing, extracted (ns)                 setup        hold
=====================================  ===========  ===========
func, slow                             +0.420       +0.258
func, typical                          +1.839       +0.162
func, fast                             +2.062       +0.078
shift, slow (recovery)                 -3.875       +0.258
=====================================  ===========  ===========

The worst setup path in ``func`` runs from ``u_syndrome.pass1_sym`` through
eight XOR levels into ``u_syndrome.synd[37]``.

Diagnosis and fixes, in signoff-base-02:

- Shift mode: in test mode both port resets bypass their synchronizers and
  reach flops of both clocks (the bridge's handshake flops are reset by
  ``hresetn & rst_n``). The shift SDC gives ``rst_n`` its 8 ns port delay on
  ``clk``, and the 7.5 ns crossing bound then applies on the way to the
  ``hclk`` flops. The tester holds both resets released while it shifts, so the
  shift SDC now sets them to 1 by case analysis, with that reason above it.
- Scan ports: the flow buffers the ports before the scan stitch, which then
  joins ``scan_in`` and ``scan_out`` to the chains directly. Two of the 16 were
  left without a buffer by the later repairs. The stitch now places a buffer at
  every scan port.
- Capacitance: four repair buffers drive more than 300 fF once the wires are
  extracted. The ECO now runs the limit repair ahead of timing repair, and
  times on a SPEF file, since extraction alone does not reach the timer.

- N-well spacing: the DRC found four NW.b1 markers, one under each of the four
  channels at y 830 and 1,170 um, across the full width of the mirrored bank:

  .. code-block:: text

     'NW.b1' polygon: (273.7,1169.855;273.84,1171.41;693.84,1171.41;693.65,1169.855)

  There the first row above the bank is flipped, so its N-well lies at the
  row's bottom, 1.55 um from the bank's own N-well. The rows at the other two
  channels start further up on the row grid and passed. The rows are now cut
  back 3 um at the banks' pin and back edges in place of 2 um.

The DRC's back-end, well and four of the six extra rule sets had finished when
this run was stopped to start signoff-base-02; the front-end set and two extra
sets had not. Their other results were clean.
