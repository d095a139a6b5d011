.. ===========================================================================
.. release_notes.rst
.. Contents and limits of releases 1.0 and 1.1
.. ===========================================================================

==============================
Monteria-MXU Release Notes
==============================

1 Releases
==========

Two releases of Monteria-MXU are signed off: the hardened engine ``mxu_top`` with its
hardened tile ``mxu_tile``, built in ASAP7 for 1.0 GHz on ``clk`` and 500 MHz on
``aclk``. Runs are numbered as in Monteria-MXU Runs.

======= ================ ====================================================================
Release Release commit   Content
======= ================ ====================================================================
1.1     ``424b8af``      Release 1.0 with ``irq`` driven by a flip-flop, made by an ECO on
                         release 1.0's routed engine (section 2). The tile is unchanged.
                         Both levels gave SIGNOFF PASS with the release bars in run 27,
                         from a clean checkout of the release commit beside the locked
                         limits, and every own check passed.
1.0     ``6dc9063``      The first release. Both levels gave SIGNOFF PASS with the release
                         bars (``signoff run --release``) in run 23, which rebuilt the
                         release commit from a clean checkout with an empty build folder
                         and passed every check of the project's own as well.
======= ================ ====================================================================

The RTL of ``rtl/`` has been frozen at commit ``b41a00b`` since the first sign-off.
Release 1.1 changes the engine's RTL only through the patch ``eco/irq_register.patch``,
which make applies to a copy.

2 Release 1.1
=============

2.1 What changed
----------------

``irq`` comes from the flip-flop ``u_control.irq_register`` on ``aclk``, reset by the
synchronized ``aresetn``, which holds the OR of ``IRQ_STATUS & IRQ_ENABLE``. It follows
the registers one ``aclk`` cycle later than in release 1.0, and it no longer glitches
where a hardware set of one enabled bit and a write that clears another take effect at
the same edge (Monteria-MXU Interface, section 4.1). In reset it is 0 from the same edge
as the registers, as section 5.2 of the interface states. Nothing else changes at the
ports or registers. Monteria-MXU Specification, section 11, describes the change.

2.2 How it was made
-------------------

The change is an ECO on release 1.0's routed engine (the database after the timing ECO
stage), by ``eco/irq_register.tcl``. It takes three cells from the netlist of the
patched RTL (the scan flop ``SDFHx1``, an AND of the OR with the synchronized reset, and
an inverter to the port buffer), places them beside the register file under the
``irq`` pin without moving or removing a start cell, clocks the flop from the nearest
``aclk`` leaf buffer (2.0 um away), stitches it into scan chain 9 at the cheapest hop
(1.08 um added, chain 9 now 146 flops), and routes the 8 nets that gained or lost a pin.
Nothing failed after the change, so its repair added nothing.

The changed engine has its own sign-off configuration, ``signoff/mxu_top_eco.toml``,
which includes the engine's locked limits. Its ``frozen`` check compares the layout with
release 1.0's routed engine, keeping pins, pin order, outline, placement and clock tree,
with only the new flop excepted, and its goals allow no cell moved or removed and three
cells added. Equivalence compares the layout with the patched netlist, and the RTL,
bench, mutant and coverage checks run on the patched sources.

2.3 Tests
---------

The testbench patch ``eco/irq_register_tb.patch`` holds ``irq`` to the cycle in every
run against a reference of ``IRQ_STATUS & IRQ_ENABLE`` one edge later, with a directed
run (``+test=irq``) of rises, falls by clearing write and by dropped enable, ``aresetn``
and ``rst_n``, and a hardware set meeting a clearing write at one edge, in which ``irq``
must stay 1. The final bench runs ``+test=irq`` after the busy run, in one simulation,
so it keeps twelve runs. All twelve fail on release 1.0's RTL and pass on the patched
RTL (Monteria-MXU Runs, record of runs 24 to 27, section 7).

2.4 Sign-off and figures
------------------------

The tile and the changed engine gave SIGNOFF PASS in run 26 (``make signoff
SIGNOFF_FLAGS=--record``), and ``make checks`` passed on the changed engine. A clean
checkout of the release commit ``424b8af`` gave the same verdicts with the release bars
and every figure again in run 27 (the tile 28 checks, the changed engine 31, ``lock``
and ``record`` passing at both). Against release
1.0 (run 21) the engine's worst setup slack at SS (+20.3 ps) and hold slack at FF
(+13.3 ps) did not move, nor did its power (128.2 mW) or static IR drop (1.34%). Its
cells went from 21,372 to 21,375 and its wire from 335,120 to 335,126 um. The run record
is Monteria-MXU Runs, runs 24 to 27.

2.5 Rebuilding release 1.0
--------------------------

Release 1.0 stays buildable in two ways:

* From this tree, ``make top`` and ``make top-views`` build release 1.0's engine and
  its views in ``build/mxu_top/``, which is the ECO's start, and ``make signoff
  CHECK_ENGINE=release`` signs off the tile and release 1.0's engine
  (``signoff/mxu_top.toml``) and runs ``make checks`` on it.
* From its own commit, ``git checkout 6dc9063`` and ``make signoff`` rebuild release
  1.0 exactly as run 23 did.

3 Contents
==========

The repository holds everything that the release is built from. The parts are listed
below.

==================== ===========================================================================
Part                 Content
==================== ===========================================================================
RTL                  ``rtl/``, one module per file, with SRAMs, clock gates and synchronizers
                     behind wrappers
Testbenches          ``tb/mxu_tb.sv``, the engine testbench of twelve runs, and
                     ``tb/mxu_tile_tb.sv``, the tile testbench on the tile's own ports
Reference model      ``model/mxu_model.py``, bit-exact results and cycle counts, with its self
                     test and the case generator of ``tests/cases/``
Constraints          ``constraints/``, by level and mode
Flow                 ``flow/``, one Tcl script a stage from synthesis to the ECO stage, GDS and
                     views, driven by make
Release 1.1 change   ``eco/``: the RTL and testbench patches, the ECO script
                     ``irq_register.tcl`` and its make rules ``eco.mk``
Sign-off             ``signoff/``, the locked limits and each level's configuration, with
                     ``mxu_top_eco.toml`` for the changed engine
Own checks           ``scripts/``, run by ``make checks``
Documents            The specification, Monteria-MXU Interface, the design review, the
                     integration notes and these notes
Records              ``runs/``, the table of runs, a record of each run that decided
                     something, and ``runs/signoff.csv``
==================== ===========================================================================

Nothing built is kept in the repository. ``make views`` builds the hand-off views of the
tile and of the changed engine, and ``make signoff`` rebuilds the tile, release 1.0's
engine and the ECO, runs sign-off on the tile and the changed engine and then the own
checks on the changed engine.

4 Views
=======

The views that ``make views`` builds for each level of release 1.1 are listed below.
Monteria-MXU Integration Notes, section 2, describes them. The engine's views are those
of the changed engine, whose Liberty models hold ``irq``'s clock-to-output arc from
``aclk``. ``make top-views`` builds release 1.0's engine views in ``build/mxu_top/``
under the same names.

================ ========================================== ==========================================
View             Tile, ``build/mxu_tile/``                  Engine, ``build/mxu_top_eco/``
================ ========================================== ==========================================
GDS              ``final.gds``                              ``final.gds``, with the tile's GDS and an
                                                            empty cell for each SRAM
LEF              ``mxu_tile.lef``                           ``mxu_top.lef``
Liberty          ``mxu_tile_ss.lib``, ``_tt.lib``,          ``mxu_top_ss.lib``, ``_tt.lib``,
                 ``_ff.lib``                                ``_ff.lib``
Netlist          ``final.v``                                ``final.v``
SPEF             ``mxu_tile_ss.spef``, ``_ff.spef``         ``mxu_top_ss.spef``, ``_ff.spef``
SDC              ``mxu_tile_func_ss.sdc`` and the other     ``mxu_top_func_ss.sdc`` and the other
                 five of func and shift at SS, TT and FF    five of func and shift at SS, TT and FF
================ ========================================== ==========================================

5 Changes in release 1.0 since its first sign-off
=================================================

The first sign-off (runs 11 and 12) was followed by the changes below. None changed the
RTL or the architecture, and each finding is entered in the design review, section 3.

* Each level's outline at RTL freeze is a goal of the locked limits.
* Scan chain 8 is ordered by placement, with 50 lock-up latches, and ends above the
  east end of the row (runs 13 and 14). The global-route stage repairs setup once more
  after legalization.
* An ECO stage follows routing at both levels (runs 15 to 18).
* The engine's scan stitch stage connects its lock-up latches' supplies as it adds
  them, which CI's check of the placed stage asked for. The routed engine did not
  change.
* The hand-off SDC is resolved, per mode and corner, and the engine's Liberty is compared
  with the routed engine (run 19).
* The testbench checks the exact cycle counts of DRAIN jobs, stretched K-blocks included,
  and runs jobs in test mode. A tile testbench drives the tile's own ports.
* CI runs coverage.

6 Known limitations
===================

These limits of release 1.1 are known:

* ``fakeram_256x128`` has a typical timing view only and no layout in the kit. Every
  timing figure through an SRAM is an estimate, and the engine's GDS leaves each SRAM
  an empty cell, which the chip must fill.
* The kit has one set of extraction rules, so the SS and FF SPEF files hold the same
  parasitics.
* The engine's clock insertion is about 345 ps at SS (Monteria-MXU Integration Notes,
  section 3.3), set by the H-tree's 400 um trunks from the middle pin.
* The ECO stage counts a hold end as failing below 3 ps, because its extraction read FF
  hold up to 2.5 ps more optimistic than sign-off's on two layouts. Its slew,
  capacitance and fanout repair has not been exercised on a layout that needed it.
* The ECO's repair (sizing and hold buffers on what the change broke) found nothing to
  repair on this change. It was exercised once, on a copy with a raised hold guard
  (run 25), where it added three hold buffers and resized one cell, and the script then
  stopped as it should, on ends that failed that guard at the start too.
* The patched engine was simulated at the RTL and the changed layout was proven equal
  to the patched netlist. No gate-level simulation of the changed engine's netlist was
  run beyond the sign-off command's own.
* Two make runs in one build folder race on the stage keys, so the flow must run one
  make at a time.

7 Open items
============

Nothing stands in ``signoff/pending``. These items are open:

* Engine mutant 1 (``act_has_block`` kept after a job) survives. The issuer also needs a
  full activation bank, and no bank is full between a job's last read and the next job's
  start. Back-to-back jobs with odd and even set counts, resets and aborts did not reach
  it.
* Tile mutants 93, 102 and 106 are caught by the tile testbench, which sign-off counts
  only without ``--release``. With the engine testbench alone they survive, because the
  engine never sends an invalid activation word with a hop, a gap inside a group, or a
  valid word in the cycle after the tile's reset rises.
* Monteria-MXU Specification, section 4.2, states the output stage's latencies from the
  RTL's port timing. The testbench holds them to the cycle but did not derive them
  independently. Jobs whose sets are shorter than ``16*C`` cycles have no stated count.
* The ``irq`` checks of the testbench patch have these limits. An ``IRQ_STATUS`` bit
  that a job or load may still set is open to the bench until a read settles it, so in
  the runs other than ``+test=irq`` a rise from such a set is held to stay at 1 rather
  than checked to its edge. ``+test=irq`` times each report from its own START, LOAD or
  ``rst_n`` and needs a fixed phase between the clocks, so it runs once, after the busy
  run in one simulation. The edge at which the synchronized ``aresetn`` clears ``irq``
  is taken from the interface (the third ``aclk`` edge that samples ``aresetn`` low),
  not measured. Of the RTL alterations that the new checks were tried on, none made
  only the fall check fail.
* CI took 2,373 s on the release 1.1 sources, against about 20 minutes aimed at, because
  the patched engine bench compiles its main test process as one C++ function of about
  115,000 lines (16 minutes), once each for the bench, coverage and mutant checks.
