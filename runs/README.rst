Runs
====

One row per run that decided something. Slack figures are at SS with the
grade set-up's derates. Memory timing rests on the scaled typical-only views,
so every slack that a memory path sets is an estimate. A dash marks a figure
that the stage does not produce.

=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
Run                    Level     Stage         WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Cells   Area um2   Record
=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
synth-bank-1           vmu_bank  synthesis     -92       -13.8     \-        \-        \-     13,171  7,887      ``synth_bank_first.rst``
=====================  ========  ============  ========  ========  ========  ========  =====  ======  =========  ==========================
