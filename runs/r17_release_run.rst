=====================================
r17: release bars for release 1.0.1
=====================================

Commit f0af42c differs from 7932934, which r16 signed off, only in documents,
the layout picture and ``runs/signoff.csv``, which r16 wrote with
``--record``. A clean checkout of it into an empty build folder ran
``make final gds views`` and then ``signoff run signoff/ilf.toml --release
-j 8``, 41 minutes in all. The release bars passed, and the record check
compared the run's figures with the committed record::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=17795 wire_length_um=7.9796e+05 power_mw=133.84
      period_ns=0.66667 setup_slack_ns=0.014247 hold_slack_ns=0.010018

Every figure equals that of r16, because the flow gives the same layout from
the same inputs. The project's own checks were not repeated in r17; their
results on the same layout are those of r16. Not run: the continuous
integration script, which ran on the release commit afterwards (see the
README).
