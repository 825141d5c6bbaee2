=====================
Juliett-ILF documents
=====================

Juliett-ILF adds a bilateral, an SAO and a CC-SAO offset to every deblocked
sample of an 8K decoder, in one flat ASAP7 macro on a 1.5 GHz clock.

============================ ============================= ==================================================
title                        file                          content
============================ ============================= ==================================================
Juliett-ILF specification    ``specification.rst``         the function, output order, commit rule, resets,
                                                           throughput and latency
Interface                    ``interface.rst``             ports, streams, parameter word, ring packets,
                                                           registers and where requests meet
Floorplan                    ``floorplan.rst``             outline, macros, pins, regions, power grid,
                                                           IR budget and drop, routing layers
Clocking                     ``clocking.rst``              clocks and modes, port budgets, lane pipeline,
                                                           exceptions, resets, the ring crossing, clock
                                                           gating, scan, clock tree
Verification                 ``verification.rst``          reference model, testbench runs, figures, the
                                                           project's scripts, sign-off and the status of
                                                           each check by run
Integration                  ``integration.rst``           hand-off views, pins, clocks, reset sequence,
                                                           ring, scan, supply and open items
Design review                ``design_review.rst``         the review findings with their fixes and cover
============================ ============================= ==================================================

The run records are in ``runs/``.
