M1: convergence from cleared memories
=====================================

``python3 model/converge.py`` runs one channel (QPSK reference at
``|r| = 1024``, echo gain 3.0, upstream noise 38.6 dB below the echo) for 400
symbols, with eight blocks stepping from ``|r| = 16`` to 1024 at symbol 300.

With the reset values first written in the specification
(``mu_shift = 2``, ``bound_ceiling = 0xFFFF``) the residual stalled::

    symbol  residual dB (no ceiling)
         0         69.8
        10         69.0
       299         69.0

The smoothed error floor follows the uncanceled echo within a few symbols,
so the bound (1.5 times the floor) sits above almost every error and the
set-membership test stops the updates. This is the second review's case R4
appearing from reset, not only for a block waiting for rotation.

The reset values became ``mu_shift = 1`` (step at most 0.62) and
``bound_ceiling = 256``. With them, and K = 16, the residual falls steadily,
and after the step the blocks recover without blowing up (peak coefficient
16,100 of 32,767)::

    symbol  residual dB  ERLE dB  updates  peak w
         0         69.8     -0.0        0       0
        20         67.4      2.4      342    6721
       100         60.7      9.1      175    9207
       299         45.2     24.6       76   15367
       300         55.8     14.4      102   15367
       380         50.5     19.8       79   16100

Convergence is slow because only K + 8 of the 128 blocks adapt in a symbol,
which the architecture sets. The study is the model's and was not run on
the RTL; the testbench's converge run checks the RTL against the model over
its twelve symbols.
