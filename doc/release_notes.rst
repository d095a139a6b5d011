.. ===========================================================================
.. release_notes.rst
.. Contents and limits of release 1.0
.. ===========================================================================

==================================
Monteria-MXU Release 1.0 Notes
==================================

1 Release
=========

Release 1.0 of Monteria-MXU is the hardened engine ``mxu_top`` with its hardened tile
``mxu_tile``, built in ASAP7 for 1.0 GHz on ``clk`` and 500 MHz on ``aclk``, at commit
``6dc9063``. Both levels gave SIGNOFF PASS with the release bars (``signoff run
--release``) in run 23, which rebuilt the release commit from a clean checkout with an
empty build folder and passed every check of the project's own as well. The RTL has been frozen at commit
``b41a00b`` since the first sign-off, and nothing in this release changed it. Runs are
numbered as in Monteria-MXU Runs.

2 Contents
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
Sign-off             ``signoff/``, the locked limits and each level's configuration
Own checks           ``scripts/``, run by ``make checks``
Documents            The specification, Monteria-MXU Interface, the design review, the
                     integration notes and these notes
Records              ``runs/``, the table of runs, a record of each run that decided
                     something, and ``runs/signoff.csv``
==================== ===========================================================================

Nothing built is kept in the repository. ``make views`` builds the hand-off views, and
``make signoff`` rebuilds both levels, runs sign-off on each and then the own checks.

3 Views
=======

The views that ``make views`` builds for each level are listed below. Monteria-MXU
Integration Notes, section 2, describes them.

================ ========================================== ==========================================
View             Tile, ``build/mxu_tile/``                  Engine, ``build/mxu_top/``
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

4 Changes since the first sign-off
==================================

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

5 Known limitations
===================

These limits of the release are known:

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
* Two make runs in one build folder race on the stage keys, so the flow must run one
  make at a time.

6 Open items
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
