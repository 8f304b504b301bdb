hold-cases-01: the far-start and hold cases on the RTL of release 1.7 and on the mended RTL
=========================================================================================

The five new cases were run with the bench as it stood before commit
``f4f3391``, where run ``corners`` still held ``jump_in_hold_three`` (commit
``f4f3391`` moves it to run ``hold_three`` and changes nothing else). Four
Verilator builds at 3 threads, each with ``make -f tools/sim.mk
bench-build``: base and final (``eco/apply_final.sh``) of the RTL of commit
``980646c``, and base and final of the mended RTL of commit ``a4f6090``.
Each build ran ``+test=corners`` whole and each case alone with
``+case=NAME``.

.. list-table::
   :header-rows: 1

   * - case
     - 980646c base
     - 980646c final
     - a4f6090 base
     - a4f6090 final
   * - ``far_start_300``
     - FAIL (1,732 error lines)
     - FAIL (1,732)
     - PASS
     - PASS
   * - ``far_start_250``
     - FAIL (1,761)
     - FAIL (1,761)
     - PASS
     - PASS
   * - ``jump_in_hold_8``
     - FAIL (57)
     - FAIL (57)
     - PASS
     - PASS
   * - ``jump_in_hold_24``
     - FAIL (60)
     - FAIL (60)
     - PASS
     - PASS
   * - ``jump_in_hold_three``
     - FAIL (75)
     - FAIL (75)
     - FAIL (23)
     - FAIL (23)

On the RTL of ``980646c``, ``far_start_300`` loses 213 codewords from (1,171)
to (2,83): uncorrectable in base, and in final 210 wrong with ``out_ranked``
set and 3 uncorrectable. ``TRACK_ABSENT`` reads 0xffff7fff after the counted
start, ``SKEW_COUNT`` 5 and ``DROP_COUNT`` 0x366e against 788:

.. code-block:: text

   ERROR t=67805000 cycle=9019: data set 1 n 171 word 0: 9ff61910fdd39b46, expected bcf81910fdd360e0
   status of data set 1 n 171: ncorr 0 nerase 31 uncorr 1 ranked 0, expected 6 4 0 0

``far_start_250`` loses 218 from (1,143) to (2,110), with ``DROP_COUNT``
0x37b5 against 664. In ``jump_in_hold_8`` and ``jump_in_hold_24`` codewords
72 to 83 come out with two erasures and ``out_uncorr`` set in both revisions:

.. code-block:: text

   ERROR t=24080000 cycle=3203: data set 9 n 0 word 0: 5faaf3c2c8ba1bd7, expected 5f598204c8ba1bd7
   status of data set 9 n 0: ncorr 0 nerase 2 uncorr 1 ranked 0, expected 5 0 0 0

On the mended RTL the four cases pass with every codeword decoded (900 and
750 in the far-start cases), and ``jump_in_hold_three`` fails on codewords 88
to 91, which its third start joins to the second range:

.. code-block:: text

   status of data set 11 n 0: ncorr 0 nerase 2 uncorr 1 ranked 0, expected 5 0 0 0

In that case the three starts come at cycles 2555, 2811 and 2939, and word 0
of codeword 71 leaves at 3191, so its hand-over came after the third start.
Run ``corners`` took 372 µs of simulated time and 24 to 26 s of wall time
under load on the mended RTL (17 s on a quiet machine).

The bench of commit ``f4f3391`` then ran every sign-off run on the mended RTL
in base and final with the cases in run ``corners``, as part of those
layouts' sign-offs (runs signoff-base-17 and signoff-final-13). Their
mutants checks left two survivors in the new logic: 29, bit 4 of track 2's
later range end stuck at 0, and 100, the clock-gate enable of track 30's
later range end stuck at 1.

Second bench (commit ``aa32304``)
---------------------------------

The hold cases now fill 128 codewords in two streams, so the old words carry
lap 1, and track 30 follows track 2's pattern, with three errors where both
are absent and five elsewhere. Base builds of this bench (3 threads each):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``far_start_300``
     - ``far_start_250``
     - ``jump_in_hold_8``
     - ``jump_in_hold_24``
   * - ``980646c``
     - FAIL (1,730)
     - FAIL (1,760)
     - FAIL (67)
     - FAIL (69)
   * - ``a4f6090``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``a4f6090`` with survivor 29 (``later_end`` stored with bit 4 clear in track 2); empty cells were not run
     -
     -
     - FAIL (20)
     -
   * - ``a4f6090`` with survivor 100 (``later_end`` gate enabled always in track 30)
     -
     -
     - FAIL (115)
     -

On survivor 29, codewords 84 and 85 of ``jump_in_hold_8`` come out
uncorrectable (``status of data set 10 n 4: ncorr 0 nerase 3 uncorr 1 ranked
0, expected 7 4 0 0``). Before the fill was lengthened, the same copy passed
the case. Run ``corners`` passes whole on the mended RTL (351 µs) and run
``hold_three`` fails with 21 error lines. The final revision of the old RTL
was not run with this bench; the fast and ``compact`` sign-offs ran it on the
final revision's mended RTL.

``make -f tools/sim.mk mutants-proved`` on the mended RTL proved the
properties of mutants 3, 92 and 108 again (``abc pdr`` PASS), and each bad
input failed.
