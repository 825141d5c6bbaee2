========================================
r32: lock and size checks, 80,000 cells
========================================

The specification's locked limits of both grades planned 160,000 cells, twice
the requirements' "about 80,000 standard cells", and sign-off's size check
allows 1.5 times the planned size, so it accepted up to 240,000 cells. The
locked limits now plan 80,000 cells at both grades, which allows 120,000.
Commit 6fbd4f0 copies both files unchanged into ``signoff/``. Nothing else in
them changed, and no RTL, constraint, flow or layout changed.

Release 1.5's netlist was synthesized again (``make synth``) in an empty
build folder at commit 6fbd4f0, whose synthesis inputs (RTL, synthesis
script and Makefile rules for synthesis) are those of release 1.5's commit
1bba013. The run then held the lock and size checks of both configurations
on it, each with its own output folder::

    signoff run signoff/ilf.toml --only lock,size -v --out build/signoff/size_ilf
    signoff run signoff/ilf_fast.toml --only lock,size -v --out build/signoff/size_fast

Both ended in SIGNOFF PARTIAL, as a run with ``--only`` does, with both checks
passed. The lines of the 1.5 GHz run; the 1.7 GHz run printed the same::

    PASS  lock         3 of 3 items passed, 0 s
            pass files: 0 of 10 locked files are missing or changed
            pass pending: 0 pending rows are not on the locked list
            pass limits: 0 locked limits files of this name are not included
    PASS  size         2 of 2 items passed, 22 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 81472 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
    figures: synth_cells=81574 logic_cells=81472 registers=30571

======================================= =========================
figure                                  r32, both grades
======================================= =========================
cells of the synthesized netlist        81,574 (r30: 81,574)
counted by the size check               81,472
ceiling (1.5 times 80,000 planned)      120,000
headroom                                38,528 cells (32% of the ceiling)
registers                               30,571
======================================= =========================

The netlist has 102 buffers and ties that the size check leaves out, and its
81,472 counted cells are 1.8% over the 80,000 planned. ``runs/signoff.csv`` keeps r30's rows, because
this run wrote no record.
