l1_bank release run
===================

The layout of bank run 5 (``build/l1_bank/final.odb``, sha256 bec43597630c;
GDS 68188e244a53), judged with the release bars: ``signoff run
signoff/l1_bank.toml --release`` with 3 jobs, at commit 3d6b5bb, whose bank
flow, RTL and bench are those of bank run 6. It took 57 minutes beside the
top's fourth ECO round. Its last line::

    SIGNOFF PASS l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` says ``"release": true`` and lists no check left out. The
record check compared the 19 figures recorded in ``runs/signoff.csv`` and found each
within its bar, so the file is unchanged. Lines from the run::

    PASS  bench        14 of 14 items passed
    PASS  mutants      2 of 2 items passed (29 of 30 mutants caught, 96.7%; 17 of 20 control mutants, 85%)
    PASS  coverage     3 of 3 items passed (lines 100%, branches 100%)
    PASS  slack        36 of 36 items passed (setup +18.4 ps at SS, hold +7.7 ps at FF)
    PASS  ir           2 of 2 items passed (0.62%)
    PASS  drc, lvs, routing, grid, placement, power, clocks, electrical, sdc, equiv, rtl, gatesim
    figures: die_area_um2=28062 utilisation_pct=53.0 cell_area_um2=2967.9 power_mw=111.66
             bench_hit_latency_max=6 bench_hit_bytes_per_cycle=128

The not-applicable checks: nothing is frozen; the kit has no antenna rules;
no committed view is compared with a rebuilt one; the partition holds no
hardened block of its own (levels); no fault is listed.

The survivors that the run notes (reset_n held at 1 in the lookup
initialisation and in the fill allocation, the protection update held at 1
in two sets' clock-gate enables) are the ones listed in the README, none
observable at the pins.
