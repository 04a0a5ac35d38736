========================
Run 1: first synthesis
========================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the
register names and polarity kept, as ``make synth`` does.

========  ======  =====  ==============  ================================
level     cells   flops  area (um2)      other
========  ======  =====  ==============  ================================
qra_tile  11,695  2,482  216,032         8 lockup latches, 91 clock gates
qra_top   6,463   1,691  about 121,000   eight SRAMs, tiles as boxes
========  ======  =====  ==============  ================================

With ``NUM_TILES`` of 4, 5 and 6 the total is about 53,000, 65,000 and 77,000
cells. Six tiles come nearest the planned 121,000, so ``qra_pkg`` keeps six.
The tile is smaller than planned because the CORDIC adders map to fewer cells
than the plan's estimate of two or three XOR gates and a carry gate a bit.

The synthesis timing estimate met 7.5 ns at the tile with about 0.1 ns to
spare once its layout estimate buffered the 48-pin nets of the R row. The
raw figure without that buffering read -1.69 ns on the write path of the R
row, which placement confirmed was only a fan-out question (run 2).
