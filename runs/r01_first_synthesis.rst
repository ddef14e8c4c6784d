R01 First synthesis and the FFT structure
==========================================

The full RTL was synthesised at ss 1.60 V 100 C with every register kept under its RTL name, once for each value of
``DOPPLER_CMULT`` (commit 67ecbc7, ``make synth DOPPLER_CMULT=1`` and ``=2``).

.. list-table::
   :header-rows: 1

   * - ``DOPPLER_CMULT``
     - Cells
     - Cell area (um2)
     - Registers
   * - 2 (radix-2 SDF)
     - 18,964
     - 244,702
     - 6,088
   * - 1 (radix-2\ :sup:`2` SDF)
     - 17,347
     - 227,570
     - 5,836

The plan expected about 38,200 cells before the tree and repair, 21,000 of them in an FFT with two complex
multipliers. The Doppler units came to about 13,200 cells in all (window 2,227, FFT 6,064, power 1,608, peak 3,316 in
unit synthesis). The difference between the structures is about 1,600 cells, not 9,500, because each stage's
multiplier is 19 x 16 bits with byte-split partial products and the SDF delay lines are short.

Neither value comes near 37,000 cells. ``DOPPLER_CMULT`` stays at 2, the value nearest the estimate, and the design is
neither padded nor cut. The die follows from the real area at 45% utilisation (R02).
