# ============================================================================
#  em_grid_bad.py      Supply grid with a strap and a via overloaded
# ============================================================================
import json
import pathlib
import sys

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

out = pathlib.Path(sys.argv[1])
(out / "ir").mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
#  Shapes
# ----------------------------------------------------------------------------
# VDD: a 0.44 um Metal1 rail and a 3 um Metal5 strap. VSS: a rail and a
# five-cut Via1 array up to a Metal2 stub.
(out / "shapes.txt").write_text("\n".join([
    "wire VDD Metal1 0.0000 0.0000 100.0000 0.4400",
    "wire VDD Metal5 0.0000 10.0000 100.0000 13.0000",
    "wire VSS Metal1 0.0000 50.0000 100.0000 50.4400",
    "wire VSS Metal2 50.0000 50.0000 52.2000 50.4400",
    "via VSS Via1 50.1000 50.1250 52.1000 50.3150 5",
]) + "\n")

# ----------------------------------------------------------------------------
#  Currents at the typical corner, in amperes
# ----------------------------------------------------------------------------
# The rail carries half of its 0.44 mA, the strap 0.9 of its 6 mA and the
# via array 1.1 of its 2 mA. At the window's factor of 1.2 the strap reads
# 1.08 and the via 1.32, while the fast corner's 1.1 would pass the strap.
(out / "ir" / "VDD.current.csv").write_text("\n".join([
    CURRENT_HEADER,
    "Metal1,10.0000,0.2200,Metal1,20.0000,0.2200,2.200e-04",
    "Metal5,10.0000,11.5000,Metal5,20.0000,11.5000,5.400e-03",
]) + "\n")
(out / "ir" / "VSS.current.csv").write_text("\n".join([
    CURRENT_HEADER,
    "Metal1,10.0000,50.2200,Metal1,20.0000,50.2200,1.000e-04",
    "Metal1,51.1000,50.2200,Metal2,51.1000,50.2200,2.200e-03",
]) + "\n")
(out / "ir" / "VDD.voltage.csv").write_text(VOLTAGE_HEADER + "\nu_cell,VDD,Metal1,15.0000,0.2200,1.199000\n")
(out / "ir" / "VSS.voltage.csv").write_text(VOLTAGE_HEADER + "\nu_cell,VSS,Metal1,15.0000,50.2200,0.001000\n")

# ----------------------------------------------------------------------------
#  Power
# ----------------------------------------------------------------------------
(out / "power_typ.log").write_text("corner typ pins 4 unannotated 0\n"
                                   "power_mw 50.0000 internal_mw 40.0000 switching_mw 9.9900 leakage_mw 0.0100\n")
(out / "power_fast.log").write_text("corner fast pins 4 unannotated 0\n"
                                    "power_mw 55.0000 internal_mw 44.0000 switching_mw 10.9800 leakage_mw 0.0200\n")
(out / "report.json").write_text(json.dumps({"figures": {"power_mw": 50.0, "workload_ns": 1000.0}}) + "\n")
(out / "window.json").write_text(json.dumps({"figures": {"power_mw": 60.0}}) + "\n")
