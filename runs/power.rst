Power recovery at 125 MHz
=========================

Release 2.1 takes the core's share of the power down without changing the
function, the cycle timing, the die or the package. The figure of record is
sign-off's power check at 125 MHz in functional mode, at the typical corner
(``typ_1p20V_25C``), on the testbench's workload (``+test=workload``). The core
power is ``power_mw - pad_power_mw``, and its goal in
``signoff/speke_tsr_125.toml`` is 0.85 of release 2.0's figure.

Baseline (run P0)
-----------------

Run P0 is ``signoff run signoff/speke_tsr_125.toml --only power --out
build/power-base`` on release 2.0's routed layout (DEF sha256 264ca50a..., the
layout of run G1). Its figure lines:

::

    figures: power_mw=102.33
    internal_power_mw=60.0050635780597
    switching_power_mw=42.22786877225736
    leakage_power_mw=0.09362491354346097
    clock_power_mw=22.709081447699788
    sequential_power_mw=43.397343424516066
    combinational_power_mw=2.6257869044189914
    macro_power_mw=0.6032776003053186
    pad_power_mw=32.99106736175568
    workload_ns=515054.01
    workload_energy_nj=52703.70337775949

The core power is 102.327 - 32.991 = 69.335 mW, so the goal is at most
58.935 mW. The workload is held to 515,054.01 ns. Run P0g (``--only
power,goals`` on the same layout) shows the new goal failing on release 2.0:

::

    fail core_power_mw: 69.335 (at most 58.935)
    pass workload_ns/min: 5.1505e+05 (at least 5.1505e+05)
    pass workload_ns/max: 5.1505e+05 (at most 5.1505e+05)
    note: workload_energy_nj = 52704, with no bound

The three other goals of the limits (``bench_out_packet_cycles``,
``bench_dropped_packets`` and ``die_area_um2``) have no figure in a run that
leaves out the bench and the layout, so P0g lists them as errors. A whole run
measures them.
