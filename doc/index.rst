.. ============================================================================
.. index.rst : Arrowhead-ROD documents
.. ============================================================================

#######################
Arrowhead-ROD documents
#######################

Arrowhead-ROD is the 32-link spy readout and event-record assembler of a
trigger crate processor ASIC, built in ASAP7 at a 1.0 GHz core clock. Its
documents are the following.

========================  ==========================================================================
Document                  Contents
========================  ==========================================================================
``specification.rst``     Levels and units, data flow, formats, clocks, resets, latency and rate
                          figures, area estimates, floorplan, clock and power plan, scan,
                          verification results
``interface.rst``         Pins of both levels with budgets, protocols, register map, outcomes of
                          requests that meet
``design_review.rst``     Faults found in the plan, their fixes, the runs that cover them and which
                          of those have passed
``integration.rst``       Datasheet for the chip team: pins and budgets, clocks and crossings,
                          resets, power and IR drop, scan, port timing model, hand-off views,
                          hold-fix tally, what is not signed off
========================  ==========================================================================

The documents are plain reStructuredText and can be rendered one by one with
``rst2html.py``.
