#!/usr/bin/env python3
# =============================================================================
# fake_sim.py  -  stand-in simulator for the activity script's tests
# =============================================================================
"""fake_sim.py LOG [SHORT_PS] ARGS: prints LOG for a whole run. Given activity
options, it instead writes an activity file for the mini netlist from the
start time to +window_end_ns, SHORT_PS short of it, and closes the window."""

import sys
from pathlib import Path

log = Path(sys.argv[1])
short = int(sys.argv[2]) if len(sys.argv) > 2 and sys.argv[2].isdigit() else 0
args = sys.argv[2:]

if "--activity" not in args:
    print(log.read_text(), end="")
    sys.exit(0)

saif = args[args.index("--activity") + 1]
start = int(args[args.index("--activity-from") + 1])
end = next(float(arg.split("=")[1]) for arg in args if arg.startswith("+window_end_ns="))
duration = round(end * 1000) - start - short
Path(saif).write_text(f"""(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "fake")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION {duration})
(INSTANCE power_window_tb
(INSTANCE bench
(INSTANCE dut
(NET
(a (T0 {duration // 2}) (T1 {duration - duration // 2}) (TX 0) (TC 8))
(y\\[0\\] (T0 {duration - duration // 2}) (T1 {duration // 2}) (TX 0) (TC 8))
)
)
)
)
)
""")
print(f"power window closed at {end:.3f} ns")
