Runs
====

One row per run that decided something. Slack figures are at SS with the
grade set-up's derates. Memory timing rests on the scaled typical-only views,
so every slack that a memory path sets is an estimate. Synthesis slack is the
synthesis estimate with wires, a clock tree and port buffers. The top's area
includes its four banks. A dash marks a figure that the stage does not produce
or that the run did not keep.

=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
Run                    Level     Stage         WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cells   Area um2   Record
=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
synth-bank-1           vmu_bank  synthesis     -92       -13.8     \-        \-        \-     13,171  7,887      ``synth_bank_first.rst``
synth-bank-2           vmu_bank  synthesis     -95       -2.8      \-        \-        \-     14,781  8,127      ``synth_bank_first.rst``
synth-top-1            vmu_top   synthesis     -210      -64.6     \-        \-        \-     46,812  44,096     ``synth_top_first.rst``
place-top-1            vmu_top   placement     -123      -0.52     \-        271       \-     \-      79,656     ``place_top_band.rst``
place-top-2            vmu_top   placement     -49       -0.05     \-        47        \-     \-      \-         ``place_top_band.rst``
=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
