#!/usr/bin/env python3
# SRAM pad timing budget

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import Tally, clock_name  # noqa: E402

OUTPUT_PORTS = ["sram_a", "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_n"]
DATA_PORT = "sram_dq"
CLOCK_PORT = "sram_clk_o"
LAUNCH = "posedge $glbnet$sram_clk"
CAPTURE = "posedge $glbnet$sram_cap_clk"

FIGURES = ["sram_setup", "sram_hold", "sram_clock_to_output", "sram_output_hold", "sram_clock_to_high_z",
           "board_clock", "board_signal", "reference_ppm", "reference_jitter", "clock_skew",
           "pll_output_jitter", "pll_phase_error", "pll_vco", "clock_duty_cycle", "oddr_clock_to_out",
           "oreg_clock_to_out", "tsreg_clock_to_out", "oreg_setup", "tsreg_setup", "output_buffer",
           "enable_buffer", "input_buffer", "capture_setup", "capture_hold"]


class BudgetError(Exception):
    pass


def read_figures(path, grade, required=FIGURES):
    """Budget figures for one grade as {key: (min, max)}."""
    figures = {}
    try:
        with open(path, newline="") as f:
            rows = list(csv.DictReader(f))
    except OSError as error:
        raise BudgetError(f"cannot read {path}: {error}")
    for number, row in enumerate(rows, start=2):
        if row.get("Grade") not in ("all", str(grade)):
            continue
        try:
            figures[row["Key"]] = (float(row["Min"]), float(row["Max"]))
        except (KeyError, TypeError, ValueError):
            raise BudgetError(f"{path} line {number}: cannot parse {row}")
    missing = [key for key in required if key not in figures]
    if missing:
        raise BudgetError(f"{path} has no grade {grade} figure for {', '.join(missing)}")
    return figures


def read_json(path):
    try:
        with open(path) as f:
            return json.load(f)
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read {path}: {error}")


def parameter(cell, name):
    """Integer parameter of a routed cell, written either as a 32-bit binary string or as a number."""
    value = cell["parameters"].get(name)
    if value is None:
        raise BudgetError(f"{cell['name']} has no parameter {name}")
    text = str(value).strip()
    try:
        return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)
    except ValueError:
        raise BudgetError(f"{cell['name']}: cannot parse {name}={value!r}")


class Routed:
    """The parts of a routed nextpnr design that the budget needs."""

    def __init__(self, path):
        design = read_json(path)
        modules = design.get("modules", {})
        tops = [m for m in modules.values() if m.get("ports")]
        if len(tops) != 1:
            raise BudgetError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.ports = top["ports"]
        self.cells = top.get("cells", {})
        self.netnames = top.get("netnames", {})
        self.net_of_bit = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_of_bit.setdefault(bit, name)
        self.pad_of_bit = {}
        self.driver_of_bit = {}
        for name, cell in self.cells.items():
            cell["name"] = name
            if cell["type"] == "TRELLIS_IO":
                for bit in cell["connections"].get("B", []):
                    self.pad_of_bit[bit] = name
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        self.driver_of_bit[bit] = (name, port)

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return self.net_of_bit.get(bits[0])

    def port_pads(self, port):
        if port not in self.ports:
            raise BudgetError(f"the routed design has no port {port}")
        bits = self.ports[port]["bits"]
        names = [port] if len(bits) == 1 else [f"{port}[{index}]" for index in range(len(bits))]
        pads = []
        for name, bit in zip(names, bits):
            if bit not in self.pad_of_bit:
                raise BudgetError(f"{name} has no I/O cell in the routed design")
            pads.append((name, self.pad_of_bit[bit]))
        return pads

    def iologic_feeding(self, pad, port="IOLDO"):
        """The IOLOGIC cell that drives a pad through IOLDO (data) or IOLTO (tristate), or None."""
        bits = self.cells[pad]["connections"].get(port, [])
        if not bits or bits[0] not in self.driver_of_bit:
            return None
        name, _ = self.driver_of_bit[bits[0]]
        return self.cells[name] if self.cells[name]["type"] in ("IOLOGIC", "SIOLOGIC") else None

    def falling_register(self, pad, port, name):
        """Check that a pad is driven by a falling-edge sram_clk register in its I/O cell."""
        iologic = self.iologic_feeding(pad, port)
        what = "output" if port == "IOLDO" else "tristate"
        if iologic is None:
            raise BudgetError(f"{name}: the {what} is not registered in its I/O cell")
        register = "OUTREG" if port == "IOLDO" else "TSREG"
        parameters = iologic["parameters"]
        if parameters.get(f"{register}.OUTREGMODE") != "FF":
            raise BudgetError(f"{name}: {iologic['name']} has no {register} flop")
        clock = self.net(iologic["name"], "CLK")
        if clock != "$glbnet$sram_clk":
            raise BudgetError(f"{name}: {iologic['name']} is clocked by {clock}, not sram_clk")
        if parameters.get("CLKOMUX") != "INV":
            raise BudgetError(f"{name}: {iologic['name']} does not take the falling edge of sram_clk")
        return iologic


class TimingReport:
    """Clock constraints and routed arrivals of a report written with --detailed-timing-report."""

    def __init__(self, path):
        report = read_json(path)
        self.constraints = {clock_name(name): value["constraint"] for name, value in report.get("fmax", {}).items()}
        self.nets = report.get("detailed_net_timings")
        if not self.nets:
            raise BudgetError(f"{path} has no detailed net timings")

    def endpoints(self):
        """Each net with each of its timed loads."""
        for net in self.nets:
            for endpoint in net.get("endpoints", []):
                yield net, endpoint

    def period(self, clock):
        if clock not in self.constraints:
            raise BudgetError(f"the report has no constraint for {clock}")
        return 1000.0 / self.constraints[clock]


class Report(TimingReport):
    """Routed arrivals at the SRAM pad pins and capture flops."""

    def __init__(self, path):
        super().__init__(path)
        self.arrivals = {}
        self.captures = {}
        for net, endpoint in self.endpoints():
            key = (endpoint["cell"], endpoint["port"])
            delay = endpoint["delay"]
            if net.get("event") == LAUNCH:
                self.arrivals[key] = (min(delay), max(delay), net["net"])
            if endpoint.get("event") == CAPTURE:
                self.captures.setdefault((net.get("driver"), net.get("port")), []).append(
                    (min(delay), max(delay), endpoint["cell"]))

    def arrival(self, cell, pin, name):
        if (cell, pin) not in self.arrivals:
            raise BudgetError(f"no routed arrival from sram_clk at {cell}.{pin} ({name})")
        return self.arrivals[(cell, pin)]

    def capture(self, pad, name):
        loads = self.captures.get((pad, "O"))
        if not loads:
            raise BudgetError(f"no sram_cap_clk flop loads {pad}.O ({name})")
        return min(load[0] for load in loads), max(load[1] for load in loads)


def clock_out(routed):
    """Check that sram_clk_o leaves in phase through an ODDRX1F on sram_clk."""
    (_, pad), = routed.port_pads(CLOCK_PORT)
    iologic = routed.iologic_feeding(pad)
    if iologic is None or "ODDRX1" not in iologic["parameters"].get("MODE", ""):
        raise BudgetError(f"{CLOCK_PORT} does not leave through an ODDRX1F in its I/O cell")
    clock = routed.net(iologic["name"], "CLK")
    if clock != "$glbnet$sram_clk":
        raise BudgetError(f"the {CLOCK_PORT} ODDRX1F is clocked by {clock}, not sram_clk")
    if (routed.net(iologic["name"], "TXDATA0"), routed.net(iologic["name"], "TXDATA1")) != (
            "$PACKER_VCC_NET", "$PACKER_GND_NET"):
        raise BudgetError(f"the {CLOCK_PORT} ODDRX1F does not send 1 then 0, so the clock is not in phase")


def capture_phase(routed, report, period):
    """Lag of sram_cap_clk behind sram_clk in ns, and the VCO of their PLL in MHz."""
    plls = [c for c in routed.cells.values() if c["type"] == "EHXPLLL"
            and routed.net(c["name"], "CLKOP") == "sram_clk" and routed.net(c["name"], "CLKOS") == "sram_cap_clk"]
    if len(plls) != 1:
        raise BudgetError("no PLL drives sram_clk on CLKOP and sram_cap_clk on CLKOS")
    pll = plls[0]
    if pll["parameters"].get("FEEDBK_PATH") != "CLKOP":
        raise BudgetError(f"{pll['name']}: feedback {pll['parameters'].get('FEEDBK_PATH')} is not supported")
    reference = report.period("ref_clk")
    vco = 1000.0 / reference / parameter(pll, "CLKI_DIV") * parameter(pll, "CLKFB_DIV") * parameter(pll, "CLKOP_DIV")
    for output in ("CLKOP", "CLKOS"):
        produced = vco / parameter(pll, f"{output}_DIV")
        if abs(1000.0 / produced - period) > 0.001 * period:
            raise BudgetError(f"{pll['name']} {output} gives {produced:.3f} MHz, the constraint {1000 / period:.3f}")
    steps = (parameter(pll, "CLKOS_CPHASE") + parameter(pll, "CLKOS_FPHASE") / 8.0
             - parameter(pll, "CLKOP_CPHASE") - parameter(pll, "CLKOP_FPHASE") / 8.0)
    return (steps * 1000.0 / vco) % period, vco, pll["name"]


def report_group(tally, name, rows):
    """Print the worst setup and hold of a group of rows (signal, setup, hold)."""
    worst_setup = min(rows, key=lambda row: row[1])
    worst_hold = min(rows, key=lambda row: row[2])
    tally.check(f"{name} setup", worst_setup[1] >= 0,
                f"worst {worst_setup[1]:+.3f} ns at {worst_setup[0]} ({len(rows)} signals)")
    tally.check(f"{name} hold", worst_hold[2] >= 0,
                f"worst {worst_hold[2]:+.3f} ns at {worst_hold[0]}")


def main():
    parser = argparse.ArgumentParser(description="check the routed SRAM pads against the interface budget")
    parser.add_argument("--routed", required=True, help="routed design written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report.json written with --detailed-timing-report")
    parser.add_argument("--figures", default="doc/sram_timing.csv")
    parser.add_argument("--grade", type=int, default=8, choices=(7, 8))
    args = parser.parse_args()
    tally = Tally()

    try:
        # read the budget figures and the routed design
        print(f"reading {args.figures} (grade {args.grade})")
        figures = read_figures(args.figures, args.grade)
        print(f"reading {args.report}")
        report = Report(args.report)
        print(f"reading {args.routed}")
        routed = Routed(args.routed)

        # clocks
        period = report.period("sram_clk")
        if abs(report.period("sram_cap_clk") - period) > 0.001:
            raise BudgetError("sram_cap_clk and sram_clk have different constraints")
        phase, vco, pll_name = capture_phase(routed, report, period)
        ppm = figures["reference_ppm"][1] * 1e-6
        jitter = figures["pll_output_jitter"][1] + figures["reference_jitter"][1] + period * ppm
        phase_error = figures["pll_phase_error"][1] / 100.0 * period
        skew = figures["clock_skew"][1]
        print(f"sram_clk {period:.3f} ns, sram_cap_clk {phase:.3f} ns later ({phase / period * 360:.1f} degrees), "
              f"{pll_name} VCO {vco:.2f} MHz")
        vco_low, vco_high = figures["pll_vco"]
        tally.check("SRAM PLL VCO within its range", vco_low <= vco * (1 - ppm) and vco * (1 + ppm) <= vco_high,
                    f"{vco * (1 - ppm):.2f} to {vco * (1 + ppm):.2f} MHz against {vco_low:.0f} to {vco_high:.0f} MHz")
        clock_out(routed)

        # Take every FPGA delay at one corner at a time (index 0 fast, 1 slow), because the pads of the
        # two top banks share their supply and die temperature. SRAM and board figures take their worst end.
        corners = (0, 1)
        oddr = figures["oddr_clock_to_out"]
        out = figures["output_buffer"]
        enable = figures["enable_buffer"]
        into = figures["input_buffer"]
        board_clock = figures["board_clock"]
        board_low, board_high = figures["board_signal"]
        setup = figures["sram_setup"][1]
        hold = figures["sram_hold"][1]
        capture_edge = period + phase
        for corner in corners:
            print(f"sram_clk_o at the SRAM, {('fast', 'slow')[corner]} corner: "
                  f"{oddr[corner] + out[corner] + board_clock[0]:.3f} to "
                  f"{oddr[corner] + out[corner] + board_clock[1]:.3f} ns after the sram_clk edge")

        # The I/O registers launch on the falling edge, which the duty cycle moves either way.
        # early and late are the launch times of an output and an enable after the rising edge.
        duty_low, duty_high = figures["clock_duty_cycle"]
        fall = (period * duty_low / 100.0, period * duty_high / 100.0)
        oreg = figures["oreg_clock_to_out"]
        tsreg = figures["tsreg_clock_to_out"]
        data_launch = (fall[0] + oreg[0], fall[1] + oreg[1])
        enable_launch = (fall[0] + tsreg[0], fall[1] + tsreg[1])
        print(f"falling edge {fall[0]:.3f} to {fall[1]:.3f} ns after the rising edge "
              f"(duty cycle {duty_low:g} to {duty_high:g}%)")

        def sampled(name, launch, buffer):
            """Setup and hold at the SRAM of a line launched by an I/O register, worst over the corners."""
            setups, holds = [], []
            for corner in corners:
                clock = oddr[corner] + out[corner]
                setups.append(period - jitter + clock + board_clock[0] - (launch[1] + buffer[corner])
                              - board_high - setup - skew)
                holds.append(launch[0] + buffer[corner] + board_low - clock - board_clock[1] - hold - skew)
            return name, min(setups), min(holds)

        # The fabric flop feeds its I/O register half a cycle later. nextpnr times this path as a full
        # cycle, because it ignores the clock inversion in the I/O logic, so it is checked here.
        half_cycle = []

        def into_register(name, iologic, pin, register_setup):
            arrival = report.arrival(iologic["name"], pin, name)
            half_cycle.append((f"{name} {pin}", fall[0] - jitter - skew - arrival[1] - register_setup[1]))

        # address and controls
        controls = []
        for port in OUTPUT_PORTS:
            for name, pad in routed.port_pads(port):
                driver = routed.net(pad, "I")
                if driver in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
                    print(f"{name} is tied to {'0' if 'GND' in driver else '1'} and has no timing")
                    continue
                iologic = routed.falling_register(pad, "IOLDO", name)
                into_register(name, iologic, "TXDATA0", figures["oreg_setup"])
                controls.append(sampled(name, data_launch, out))
        report_group(tally, "address and controls at the SRAM", controls)

        # write data, its enable, read capture and the calibration marker
        data, enables, handover, reads, markers = [], [], [], [], []
        for name, pad in routed.port_pads(DATA_PORT):
            into_register(name, routed.falling_register(pad, "IOLDO", name), "TXDATA0", figures["oreg_setup"])
            into_register(name, routed.falling_register(pad, "IOLTO", name), "TSDATA0", figures["tsreg_setup"])
            route = report.capture(pad, name)
            data.append(sampled(name, data_launch, out))
            enables.append(sampled(name, enable_launch, enable))

            overlaps, read_setups, read_holds, marker_setups, marker_holds = [], [], [], [], []
            for corner in corners:
                clock = oddr[corner] + out[corner]

                # the SRAM releases the bus after the edge at which the FPGA turns its drivers on
                release = clock + board_clock[1] + figures["sram_clock_to_high_z"][1]
                overlaps.append(enable_launch[0] + enable[corner] + board_low - release - skew)

                # read data at the capture flop, launched by the SRAM edge that follows the read by two
                valid = (clock + board_clock[1] + figures["sram_clock_to_output"][1] + board_high
                         + into[corner] + route[corner])
                invalid = (period + clock + board_clock[0] + figures["sram_output_hold"][0] + board_low
                           + into[corner] + route[corner])
                read_setups.append(capture_edge - phase_error - valid - jitter - skew - figures["capture_setup"][1])
                read_holds.append(invalid - capture_edge - phase_error - jitter - skew - figures["capture_hold"][1])

                # marker driven by the FPGA and looped back through the input buffer
                driven = (max(data_launch[1] + out[corner], enable_launch[1] + enable[corner])
                          + into[corner] + route[corner])
                replaced = period + data_launch[0] + out[corner] + into[corner] + route[corner]
                marker_setups.append(capture_edge - phase_error - driven - jitter - skew - figures["capture_setup"][1])
                marker_holds.append(replaced - capture_edge - phase_error - jitter - skew - figures["capture_hold"][1])
            handover.append((name, min(overlaps)))
            reads.append((name, min(read_setups), min(read_holds)))
            markers.append((name, min(marker_setups), min(marker_holds)))

        report_group(tally, "write data at the SRAM", data)
        report_group(tally, "data enable at the SRAM", enables)
        worst = min(handover, key=lambda row: row[1])
        tally.check("bus handover from a read to a write", worst[1] >= 0,
                    f"worst {worst[1]:+.3f} ns at {worst[0]} (negative is drive overlap)")
        report_group(tally, "read data at the capture flop", reads)
        report_group(tally, "calibration marker at the capture flop", markers)
        worst = min(half_cycle, key=lambda row: row[1])
        tally.check("half cycle into the I/O registers", worst[1] >= 0,
                    f"worst {worst[1]:+.3f} ns at {worst[0]} ({len(half_cycle)} registers)")
    except BudgetError as error:
        tally.check("budget inputs", False, str(error))
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
