Hand-off views and their rebuild in a clean clone
=================================================

``make handoff`` was run at commit dabea22, with the hand-off rules, their scripts and the new clock
wire report not yet committed, in the project's build folder and then in a fresh clone with an empty
build folder. It finishes the bank's routed views in one make call and the top through its ECO stage
in a second, both by the flow's own rules, and then collects the views of each level in
``build/handoff/LEVEL/``. ``scripts/handoff/manifest.py`` lists every view with its size, its SHA-256,
a second SHA-256 with the view's dates left out, and the commit and state of the working tree, in
``runs/handoff_manifest.txt``.

Views
-----

=========================  ===========================  ====================  ====================
View                       File                         vmu_bank bytes        vmu_top bytes
=========================  ===========================  ====================  ====================
GDS, merged                ``LEVEL.gds``                34,554,732            207,534,002
netlist with scan          ``LEVEL.v``                  2,557,905             12,059,946
SPEF at SS, TT and FF      ``LEVEL_CORNER.spef``        37,129,469 each       185,981,297 each
SDC, func and shift        ``LEVEL_MODE_CORNER.sdc``    417,214 to 425,657    626,941 to 665,767
LEF abstract               ``vmu_bank.lef``             144,143               \-
Liberty at SS, TT and FF   ``vmu_bank_CORNER.lib``      2,417,462 to          \-
                                                        2,463,907
grade set-up               ``grade/``                   100,794,454           100,770,013
clock wire by layer        ``clock_wire.rpt``           619                   818
=========================  ===========================  ====================  ====================

The sizes are those of the views of release 1.0 (route-bank-6 and eco-top-7),
which ``make handoff`` built in the project's build folder at 495dfb3, whose
build inputs equal those of da22862, the commit of the release runs. The
committed manifest is of that build. The rebuild from a clean clone below was
made on the layouts before the RTL freeze and was not repeated for release 1.0.

The GDS is the flow's merged stream, the top's from its ECO stage with the four banks merged in. The
netlist is the flow's final ``6_final.v`` of the same databases. The bank's LEF and Liberty are those
of ``build/flow/vmu_bank/views/``, with which the top was laid out and signed off.
``flow/scripts/block_views.tcl`` writes each corner in a session of its own, with only that corner's
libraries, and reads the bank's constraints with ``SDC_IDEAL_DRIVERS`` set, so that neither the clock
nor the inputs get a driving cell.

The grade set-up of each level holds what the build derives from the installed kit and the level
reads: the 45 tightened cell libraries (five groups in three threshold flavours at three corners),
the scaled memory views of the level at each corner (nine for the bank, six for the top), the
derates of each corner (``derate_SS.tcl``, ``derate_TT.tcl``, ``derate_FF.tcl``), the clock trunk
setting (``parasitics.tcl``), the flow's variables (``grade.mk``) and the corner ratios that scale the
memory views (``ratios.rpt``).

Parasitics
----------

The SPEF is the sign-off's own extraction. ``signoff run signoff/LEVEL.toml --only parasitics``
writes it into ``build/handoff/signoff/LEVEL/parasitics/CORNER.spef`` and the views are copies. The
sign-off extracts afresh from the final layout with the kit's rules and its own via resistances, so
the integrator gets exactly the parasitics that the levels were timed with, which an extraction of
the project's own could only approach. The check also runs the six timing sessions of each level,
which makes it the slowest part of the hand-off: 5.0 minutes for the bank and 12.8 minutes for the
top at four threads. ASAP7 has one set of RC rules, so the three corners' files are identical.

Constraints
-----------

Each SDC comes from an OpenROAD session of one mode and corner (``scripts/handoff/write_sdc.tcl``)
that reads the level's final DEF, the corner's libraries and the sign-off's SPEF, sources
``constraints/LEVEL.sdc`` from the project's root with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set
and the clock tree built, and writes it flattened with ``write_sdc``. The derates differ between the
corners (late cell delays 1.1235 at SS, late clock delays 1.0815 at FF), so each corner has its own
file. Times are in ps, as in the project's constraints. A last line sets on-chip variation, which
the sign-off times with and ``write_sdc`` leaves out.

Two details of the sign-off's sessions had to be followed. The port budgets count from the register
nearest the mean clock arrival, and the sign-off picks it with the parasitics already read; without
them the first sessions picked another register. In shift mode the sign-off reads its own copies of
the sequential libraries, in which the clock gate's rising edge passes a held-open enable; with the
kit's files the gated registers had no arrival, and again another register was picked. The sessions
now read the SPEF first and take the sign-off's Liberty copies where they exist. Compared line by
line with the constraints that the sign-off's sessions read back (``timing/MODE/CORNER/effective.sdc``,
in ns), all twelve files agree in every command and value, apart from the added line.

Clock wire by layer
-------------------

``flow/scripts/clock_wire_layers.py`` follows each clock from its port through buffers, inverters and
clock gates. A net that the port drives, or that drives a further buffer, inverter or clock gate,
lies above the leaf buffers, and a net from the last buffer or gate to register, memory or bank clock
pins is a leaf net.

===========================  ===================  ===================
Figure                       vmu_bank             vmu_top
===========================  ===================  ===================
nets above / leaf nets       111 / 193            314 / 664
clock pins at the leaves     3,865 registers,     15,758 registers,
                             10 memory            16 memory, 4 bank
wire above the leaves        3,178.0 um           11,439.1 um
on the trunk layers          95.7% (M5-M6)        95.7% (M6-M7)
leaf wire                    7,002.7 um           32,577.5 um
===========================  ===================  ===================

Both levels meet the 90%. The top's clocks read 95.6% for ``clk`` and 98.8% for ``pclk``. The project's
clock layer check counts the nets into the banks' clock pins above the leaf buffers, and a net that
drives a buffer and a register as a leaf net. The report gives the top's share with the 239.7 um into
the banks counted above the leaves as well, 95.6%, which is the check's figure on the same DEF::

  CHECK clock_layers_vmu_top PASS 95.6% of 11679 um above the leaf buffers on M6 and M7

Rebuild from a clean clone
--------------------------

The clone of dabea22 got copies of the four hand-off files and a build folder of its own. Its
``make handoff`` ran from 12:33 to 13:26 UTC, 53 minutes, with ``FLOW_CORES_vmu_bank`` and
``FLOW_CORES_vmu_top`` at 4 in the environment, as in the project's folder: grade set-up, synthesis,
both flows and the top's ECO stage took about 22 minutes and the views the rest. ``manifest.py
compare`` on the two manifests::

  63 equal, 80 equal without dates, 2 different, 0 missing

==============================================  ======  ==========================================
Views                                           Count   Comparison
==============================================  ======  ==========================================
netlists, SDC, the bank's LEF and Liberty,      63      equal byte for byte
derates, ``parasitics.tcl``, ``ratios.rpt``,
memory views, uncompressed SEQ libraries,
clock wire reports
GDS of both levels                              2       equal with the library and cell
                                                        timestamps left out
SPEF of both levels                             6       equal with the ``*DATE`` line left out
compressed cell libraries                       72      equal uncompressed, since the gzip header
                                                        holds the time of writing
``grade.mk`` of both levels                     2       different, because each names the build
                                                        folder's absolute path, and equal with
                                                        it replaced
==============================================  ======  ==========================================

The views therefore repeat, and only dates and the build folder's path tell two builds apart.
``parasitics.tcl`` names the kit's ``setRC.tcl`` by its absolute path, which is the same on both. The
tightened and scaled Liberty files keep the kit's own ``date`` attribute unchanged, so the manifest
marks them as dated although they repeat. No other view holds a date or a path of the machine.

Course of the runs
------------------

The build folder's layouts had been made by one call of ``make flow-vmu_top-eco
flow-vmu_bank-views``. The top's flow decides when make starts whether it takes the bank's routed
views or the abstract of its placement, and in that call the routed views did not exist yet, so the
top had been laid out against the abstract. ``make handoff`` therefore laid the top out again, against
the routed views, which is why the bank comes first in a make call of its own.

A first ``make handoff FLOW_CORES_vmu_top=4`` was stopped after two minutes. A variable on make's
command line reaches the flow's variable dump, so it entered the bank's settings stamps and reran the
bank from synthesis. The thread counts have since gone in the environment, where the dump leaves them
out, but the changed stamps had already marked the bank out of date, and it was rebuilt at four
threads. Its final DEF, netlist, database, SPEF and views came out byte for byte equal to those of
the earlier build of the same sources at eight threads, and its GDS equal without dates.

The next run built every view and then stopped at the manifest, whose script took only one views
folder. With that mended, ``make handoff`` ran again in 3.5 minutes: no flow stage, copy, extraction
or constraint session ran, and it wrote the manifest. The clone had its script replaced before it
reached that step.

Release 1.1 (handoff-3)
-----------------------

``make handoff`` ran again in the project's build at 85d8e87, whose build inputs are 262315a's, after the top was laid out anew with
its bounded clock tree (eco-top-13). No flow stage ran; it wrote the top's views and the manifest
(e9c1072) in 43 minutes, beside the release's sign-off run. Against the manifest of
handoff-2, the 12 views of the top that the layout gives changed (GDS, netlist, SPEF at three
corners, the six SDC files, whose port delays refer to the register nearest the mean clock arrival,
and the clock wire report); every bank view, grade set-up file and memory view stayed equal. The
clock wire report gives the top 94.8% of 16,736 um above the leaf buffers on M6 and M7.

Not checked
-----------

No integrator's tool read the views. The SDCs were compared with the sign-off's read-back only, and
no timing was run on the hand-off files themselves. The top has no abstract or timing model of its
own among the views. The manifest that stands in ``runs/`` is that of the project's folder, whose
working tree held the uncommitted hand-off files, as its header says.
