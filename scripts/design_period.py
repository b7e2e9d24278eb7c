"""Writes a copy of a design description with its first clock at another period: design_period.py IN NS OUT"""
import json
import sys
from pathlib import Path

source, period, target = sys.argv[1], float(sys.argv[2]), Path(sys.argv[3])
design = json.loads(Path(source).read_text())
design["clocks"][0]["period_ns"] = period
design["clocks"][0]["target_ns"] = period
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(json.dumps(design, indent=2) + "\n")
print(f"{target}: {design['clocks'][0]['port']} at {period} ns")
