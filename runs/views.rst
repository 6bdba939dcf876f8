Views 8: hand-off views of final 8 and their read-back checks
=============================================================

The hand-off views (``make views``, flow/views.mk) were written from the
final database of trial 8 (final 8, commit 3ca02d3) in a build folder that
holds copies of its final results and SRAM views, and each was read back by
flow/check_views.py (``make check-views``). Every OpenROAD run used two
threads. The first ``make views`` took 9 min 48 s. A run of ``make
check-views`` from a fresh clone with the include line added, an empty HOME
and an empty environment apart from PATH wrote all twelve views again and
passed every check in 10 min 54 s, and again in 10 min 56 s with the scripts
in their final form. Its netlists, abstract, timing models and SDC equal
those of the first run byte for byte, and its slow-corner SPEF differs only
in the date line.

Fast model with several corners loaded
--------------------------------------

A fast model written by a run that had all three corners and their SPEFs
loaded (``write_timing_model -scene ff_n40C_1v95``) kept the setup and hold
arcs of the fast corner, but its clock-to-output arcs came from the slow
corner. At the top such an arc would hide hold misses at the registers that
the block's outputs feed. Each model is now written by a run that loads its
own corner only. The read-back check ranks the models by their slowest
clock-to-output and fails when the fast one is not the fastest.

::

    check_views: liberty: slowest clock-to-output ss_100C_1v60 7.626 ns, tt_025C_1v80 4.158 ns, ff_n40C_1v95 7.635 ns
    check_views: liberty corners: the models rank ['ff_n40C_1v95', 'ss_100C_1v60', 'tt_025C_1v80'], expected ['ss_100C_1v60', 'tt_025C_1v80', 'ff_n40C_1v95']

Driving cell in the models
--------------------------

With the committed ``func`` constraints the timer puts the ``buf_2`` of
``set_driving_cell`` in front of each clock port, and every arc carried it.
``pclk``, which drives its 56 registers from the port, gained 1.51 ns, and
``core_clk`` 0.50 ns. The models are now written from a run-time copy of the
constraints without that line (the make rule fails if it finds none to drop).

=========================================  ==============  ==============  ==============  ==============
arc (first table entry, ns)                slow, with      slow, without   fast, three     fast, own
                                           driving cell    (view)          corners loaded  corner (view)
=========================================  ==============  ==============  ==============  ==============
``core_clk`` clock tree, max               4.613           4.112           1.443           1.443
``pclk`` clock tree, max                   1.660           0.152           0.083           0.083
``smp_valid`` setup                        -1.093          -0.665          -0.303          -0.303
``smp_valid`` hold                         2.541           2.113           0.825           0.825
``dec_valid`` clock-to-output              7.818           7.316           7.333           2.524
``apb_prdata[0]`` clock-to-output          3.982           1.977           2.005           0.685
=========================================  ==============  ==============  ==============  ==============

The largest hold requirement at the fast corner is 1.083 ns on
``smp_q[8]``, since the ``core_clk`` tree inserts 1.19 to 1.44 ns there
(3.31 to 4.11 ns at the slow corner).

Abstract
--------

``write_abstract_lef`` without options wrote 463,478 obstruction rectangles
(20 MB), and a single met5 rectangle over the whole core that covered the
supply straps. With ``-bloat_occupied_layers``, as the flow's own abstract
stage uses it, each occupied layer gets one rectangle, but that includes
nwell, pwell, li1 and met5. flow/views_layout.tcl keeps the obstructions of
met1 to met4 and stops (FLW-0960) if one of them is missing, so met5 holds
the ``VDD`` and ``VSS`` straps alone.

Timing models written from the database had ``VDD`` and ``VSS`` as plain
input pins with no capacitance. They are now written from the netlist view,
which has no supply port, and the SDC views from the same netlist.

Parasitics
----------

The platform offers one set of extraction rules (``rcx_patterns.rules``, a
single model), which the final stage uses. The kit's OpenRCX rules come in
minimum, nominal and maximum forms, and sign-off takes those, so the views
do the same. Total capacitance of the 113,958 extracted nets:

=================  ==================  ==============
SPEF               rules               total (pF)
=================  ==================  ==============
ss_100C_1v60       kit, maximum        1,138.4
tt_025C_1v80       kit, nominal        1,038.4
ff_n40C_1v95       kit, minimum        916.3
final stage        platform            1,081.2
=================  ==================  ==============

Each SPEF leaves 515 drivers unannotated. All of them drive nets without a
load, which have no wire: 256 read-data bits of the SRAMs' unused second
port, 108 outputs of clock-load cells, 119 unused outputs of tie cells and
the 32 APB inputs that no cell reads. The check therefore fails only on an
unannotated driver whose net has a load.

Checks and their failing inputs
-------------------------------

Each check ran on the views of final 8 and passed, then on a copy of the
views folder with one view replaced.

=======================  ============================================  ===================================================
check                    bad input                                     result
=======================  ============================================  ===================================================
GDS                      the GDS cut off after 50 MB                   FAIL, ``klayout stopped on gds.py (exit 1)``,
                                                                       ``Unexpected end-of-file``
LEF                      ``dec_valid`` moved to the west edge          FAIL, ``dec_valid is not on the east edge``
netlist                  ``dec_ready`` renamed ``dec_rdy`` in the      FAIL, ``plain netlist has dec_rdy, which the RTL
                         plain netlist                                 does not`` and ``lacks dec_ready``
Liberty                  the hold arc of ``smp_valid`` removed from    FAIL, ``smp_valid lacks hold arcs (has
                         the slow model                                ['setup'])``
Liberty corners          the fast model from a run with three          FAIL, ranked ff, ss, tt (above)
                         corners loaded
SPEF                     the ``D_NET`` of ``smp_valid`` removed from   FAIL, ``1 drivers of nets with loads unannotated:
                         the slow SPEF                                 ['smp_valid']``
SDC                      ``dec_ready`` named ``dec_rdy`` in the        FAIL, three ``Warning 366 ... port 'dec_rdy' not
                         ``func`` SDC                                  found``
abstract layers          ``VIEW_OBS_LAYERS`` with met6 added, for      exit 1, ``FLW-0960 Views: the abstract has no
                         flow/views_layout.tcl                         obstruction on met6``
=======================  ============================================  ===================================================

The SPEF check passed its bad input at first: for a top-level port the
timer's pin has no net, so the dropped ``smp_valid`` net counted as one
without a load. The check now takes the net of the port's terminal and
fails as shown.

Report lines of the passing run:

::

    check_views: gds: top cell cpmd, box [0, 0, 2796220, 1758960] within die [0, 0, 2796220, 1758960], equal to 6_final.gds
    check_views: lef: 2796220 x 1758960 dbu, 138 of 138 ports on their edges (east 13, south 101, west 24), supplies VDD, VSS on met5, obstructions on met1, met2, met3, met4
    check_views: netlist: 24 ports (plain), 26 with VDD, VSS, against 24 in the RTL
    check_views: liberty ss_100C_1v60: 138 ports, 137 arcs, 96 ports with arcs; without: held by case analysis: 2; on a false path: 8; read by no cell: 32
    check_views: spef ss_100C_1v60: 114246 nets in the netlist, 515 drivers unannotated, 515 of them without a load, 0 partly annotated
    check_views: sdc func: read on the netlist with 0 warnings, clocks core_clk 12.8 ns on core_clk, pclk 40 ns on pclk, 264 port delays
    check_views: sdc shift: read on the netlist with 0 warnings, clocks core_clk 40 ns on core_clk, pclk 40 ns on pclk, 268 port delays
    check_views: 12 of 12 checks pass

Messages
--------

Each run that reads the SRAM's typical Liberty for a second corner warns
``STA-1140 ... library sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib
already exists``, as the flow's own multi-corner runs do; the timer keeps one
copy for each corner. A first form of the timing script linked the netlist
before reading the Liberty files and met 179 ``ORD-2011`` warnings (``LEF
master ... has no liberty cell``); the libraries are now read first.

Not checked
-----------

- The views are those of final 8, which is not signed off. Its setup,
  hold, clock and antenna misses stand, and a port model shows none of the
  paths inside the block.
- The SDC views are read on the netlist with the slow libraries only, and
  whether they constrain every path is left to sign-off's constraint checks.
- The models have no power tables, slew or capacitance limits, or supply
  pins. Paths into and out of the SRAMs rest on their typical view at every
  corner.
- The GDS check compares the copy with the final stage's GDS and its top
  cell and box; design rules and LVS are sign-off's.
- The abstract was read by OpenROAD only; no top-level route was tried
  against it.

Later views
-----------

The same scripts wrote the views from final 18c (12 of 12 read-back checks
pass, 903 s, runs/eco_18.rst) and, within ``make signoff`` of the clean
checkout, from release 1.0, which is signed off (12 of 12 pass,
runs/clean_1.rst). The limits listed above, other than the first, hold for
those views as well.
