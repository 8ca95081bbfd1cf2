#!/usr/bin/env python3
# QSPI pad timing budget

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import Tally  # noqa: E402
from pad_budget import BudgetError, Routed, TimingReport, read_figures, read_json  # noqa: E402

CLOCK_PORT = "qspi_sck"
SELECT_PORT = "qspi_cs_n"
DATA_PORT = "qspi_io"
IO_TYPE = "LVCMOS33"

FIGURES = ["sck_period", "sck_high_time", "sck_low_time", "host_setup", "host_hold", "host_output_delay",
           "cs_setup", "cs_hold", "cs_high_after_read", "board_trace", "global_clock_network",
           "reset_to_output", "reset_recovery", "clock_to_out", "lut_delay", "capture_setup", "capture_hold",
           "input_buffer", "output_buffer", "enable_buffer"]

# Agreement between the pip sums and nextpnr's own arrivals, which it prints to the picosecond
AGREEMENT = 0.0015

PIP = re.compile(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")
SLICE_BEL = re.compile(r"(X\d+/Y\d+)/SLICE([ABCD])\.(FF|K)([01])$")
PIO_BEL = re.compile(r"(X\d+/Y\d+)/PIO([ABCD])$")
LOGIC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LOGIC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")


def trellis_timing(path):
    """Timing folder of the installed Project Trellis database."""
    if path is None:
        tool = shutil.which("ecppack")
        if tool is None:
            raise BudgetError("ecppack is not on the path, so the Project Trellis database cannot be found")
        path = os.path.join(os.path.dirname(os.path.realpath(tool)), "..", "share", "trellis", "database")
    timing = os.path.join(path, "ECP5", "timing")
    if not os.path.isdir(timing):
        raise BudgetError(f"no Project Trellis timing database at {timing}")
    return timing


def span(wire):
    """Span class of a general routing wire (span6he for H06E0003), or None."""
    if wire[:1] in ("H", "V") and wire[1:3].isdigit():
        return f"span{wire[2]}{wire[0].lower()}{wire[3].lower()}"
    return None


def offset(source, sink):
    """Direction suffix of a pip class, from the (row, column) of its two wires."""
    text = ""
    if sink[0] != source[0]:
        text += f"{'n' if sink[0] < source[0] else 's'}{abs(sink[0] - source[0])}"
    if sink[1] != source[1]:
        text += f"{'w' if sink[1] < source[1] else 'e'}{abs(sink[1] - source[1])}"
    return "_" + text if text else ""


class PipModel:
    """Pip delays as nextpnr-ecp5 takes them from the Project Trellis interconnect tables."""

    def __init__(self, timing, grade):
        # The class list comes from the grade 6 table and the figures from the chosen grade, scaled
        # by 1.1 and cut to whole picoseconds, as the chip database is built.
        names = read_json(os.path.join(timing, "speed_6", "interconnect.json"))
        graded = read_json(os.path.join(timing, f"speed_{grade}", "interconnect.json"))
        self.default = (50, 50, 0, 0)
        self.classes = {}
        for name in names:
            entry = graded.get(name)
            if entry is None:
                self.classes[name] = self.default
                continue
            try:
                self.classes[name] = (int(entry["delay"][0] * 1.1), int(entry["delay"][2] * 1.1),
                                      int(entry["fanout"][0]), int(entry["fanout"][2]))
            except (KeyError, IndexError, TypeError):
                raise BudgetError(f"cannot parse pip class {name} of the grade {grade} interconnect table")
        if not self.classes:
            raise BudgetError(f"the interconnect tables under {timing} hold no pip class")

    def pip_class(self, source, source_place, sink, sink_place):
        if "FCO" in source or "FCI" in sink or "F5" in source or "FX" in source or "FXA" in sink or "FXB" in sink:
            return (0, 0, 0, 0)
        if any(w[:3] in ("H06", "V06") and not w.endswith("03") for w in (source, sink)):
            return self.default
        if any(w[:3] in ("H02", "V02") and not w.endswith("01") for w in (source, sink)):
            return self.default
        name = None
        if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
            name = "slice_internal"
        elif source.endswith("_EBR") or sink.endswith("_EBR"):
            name = "ebr_internal"
        elif "TEST" in source or "TEST" in sink:
            name = None
        elif any(key in source or key in sink for key in ("ALU", "MULT")) or "PRADD" in sink:
            name = "dsp_internal"
        elif LOGIC_INPUT.match(sink):
            if LOGIC_OUTPUT.match(source):
                name = f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
            elif span(source):
                name = f"{span(source)}_to_{sink[:-1].lower()}{offset(source_place, sink_place)}"
            elif "HPBX" in source:
                name = f"global_to_{sink[:-1].lower()}"
        elif span(sink):
            if LOGIC_OUTPUT.match(source):
                name = f"{source[:-1].lower()}_to_{span(sink)}{offset(source_place, sink_place)}"
            elif span(source):
                name = f"{span(source)}_to_{span(sink)}{offset(source_place, sink_place)}"
            elif "HPBX" in source:
                name = f"global_to_{span(sink)}"
        elif source.startswith("LSR") and sink.startswith("MUXLSR"):
            name = "lsr_to_muxlsr"
        return self.classes.get(name, self.default)


class Route:
    """The pips of one routed net, from its ROUTING attribute."""

    def __init__(self, net, text):
        self.net = net
        fields = text.split(";")
        if len(fields) % 3:
            raise BudgetError(f"cannot parse the routing of {net}")
        self.uphill = {}
        for index in range(0, len(fields), 3):
            wire, pip = fields[index], fields[index + 1]
            if not pip:
                self.uphill[wire] = None
                continue
            match = PIP.match(pip)
            if match is None:
                raise BudgetError(f"{net}: cannot parse pip {pip}")
            x, y = int(match[1]), int(match[2])
            source_x, source_y = x + int(match[3]), y + int(match[4])
            sink_x, sink_y = x + int(match[6]), y + int(match[7])
            if wire != f"X{sink_x}/Y{sink_y}/{match[8]}":
                raise BudgetError(f"{net}: pip {pip} does not drive {wire}")
            self.uphill[wire] = (f"X{source_x}/Y{source_y}/{match[5]}", match[5], (source_y, source_x),
                                 match[8], (sink_y, sink_x))
        self.fanout = {}
        for pip in self.uphill.values():
            if pip is not None:
                self.fanout[pip[0]] = self.fanout.get(pip[0], 0) + 1

    def delay(self, model, source, sink):
        """Shortest and longest delay in ns from the source wire to the sink wire, summed over the pips."""
        if sink not in self.uphill:
            raise BudgetError(f"{self.net} is not routed to {sink}")
        low, high = 0, 0
        wire = sink
        for _ in range(len(self.uphill) + 1):
            pip = self.uphill.get(wire)
            if pip is None:
                break
            above, source_name, source_place, sink_name, sink_place = pip
            fast, slow, fast_fanout, slow_fanout = model.pip_class(source_name, source_place, sink_name, sink_place)
            count = self.fanout.get(above, 0)
            low += fast + count * fast_fanout
            high += slow + count * slow_fanout
            wire = above
        if wire != source:
            raise BudgetError(f"the route of {self.net} to {sink} starts at {wire}, not at {source}")
        return low / 1000.0, high / 1000.0


class Design(Routed):
    """Cells, nets and routes of the routed design around the QSPI pads."""

    def __init__(self, path, model, lut_delay):
        super().__init__(path)
        self.model = model
        self.lut_delay = lut_delay
        self.users_of_bit = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    for bit in cell["connections"].get(port, []):
                        self.users_of_bit.setdefault(bit, []).append((name, port))
        self.routes = {}

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            raise BudgetError(f"{cell}.{port} is not connected")
        return bits[0]

    def users(self, cell, port):
        return self.users_of_bit.get(self.bit(cell, port), [])

    def driver(self, cell, port):
        bit = self.bit(cell, port)
        if bit not in self.driver_of_bit:
            raise BudgetError(f"{cell}.{port} ({self.net_of_bit.get(bit)}) has no driver")
        return self.driver_of_bit[bit]

    def wire(self, cell, port):
        """Routed wire of a cell pin, from the bel that the cell is placed on."""
        bel = self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", "")
        kind = self.cells[cell]["type"]
        match = SLICE_BEL.match(bel)
        if match and kind in ("TRELLIS_FF", "TRELLIS_COMB"):
            tile, letter, _, half = match.groups()
            slice_index = "ABCD".index(letter)
            lut_index = 2 * slice_index + int(half)
            if port in ("CLK", "LSR", "CE"):
                return f"{tile}/{port}{slice_index}_SLICE"
            if port in ("DI", "M", "Q", "A", "B", "C", "D", "F"):
                return f"{tile}/{port}{lut_index}_SLICE"
        match = PIO_BEL.match(bel)
        if match and kind == "TRELLIS_IO":
            tile, letter = match.groups()
            wires = {"I": f"PADDO{letter}_PIO", "T": f"PADDT{letter}_PIO", "O": f"JPADDI{letter}_PIO"}
            if port in wires:
                return f"{tile}/{wires[port]}"
        raise BudgetError(f"no routed wire is known for {cell}.{port} ({kind} on {bel or 'no bel'})")

    def routing(self, cell, port):
        """Pips of the net that a cell pin drives."""
        net = self.net_of_bit.get(self.bit(cell, port))
        if net not in self.routes:
            text = self.netnames.get(net, {}).get("attributes", {}).get("ROUTING")
            if not text:
                raise BudgetError(f"net {net} has no routing in the routed design")
            self.routes[net] = Route(net, text)
        return self.routes[net]

    def route(self, source_cell, source_port, sink_cell, sink_port):
        return self.routing(source_cell, source_port).delay(self.model, self.wire(source_cell, source_port),
                                                            self.wire(sink_cell, sink_port))

    def cone(self, cell, port):
        """Flops, other sources and LUTs that reach an input pin through LUTs alone."""
        flops, others, luts = set(), set(), set()
        pending = [(cell, port)]
        while pending:
            name, pin = pending.pop()
            source, source_port = self.driver(name, pin)
            kind = self.cells[source]["type"]
            if kind == "TRELLIS_FF" and source_port == "Q":
                flops.add(source)
            elif kind == "TRELLIS_COMB" and source_port == "F" and source not in luts:
                self.logic_only(source)
                luts.add(source)
                pending.extend((source, lut_input) for lut_input in "ABCD"
                               if self.cells[source]["connections"].get(lut_input))
            elif kind == "TRELLIS_COMB" and source_port != "F":
                raise BudgetError(f"{source}.{source_port} drives {name}.{pin}, and the budget times LUT outputs only")
            elif kind != "TRELLIS_COMB":
                others.add((source, source_port))
            if len(luts) > 1000:
                raise BudgetError(f"the logic cone of {cell}.{port} has over 1000 LUTs")
        return flops, others, luts

    def logic_only(self, cell):
        mode = self.cells[cell]["parameters"].get("MODE", "LOGIC")
        if mode != "LOGIC":
            raise BudgetError(f"{cell} is a TRELLIS_COMB in mode {mode}, which the budget does not time")

    def arrivals(self, cell, port, start, luts=None):
        """Earliest and latest arrival at every non-LUT input that a source pin reaches through LUTs."""
        found = {}
        pending = [(cell, port, start, 0)]
        while pending:
            name, pin, (early, late), depth = pending.pop()
            if depth > 64:
                raise BudgetError(f"more than 64 LUTs after {cell}.{port}, or a combinational loop")
            for user, user_port in self.users(name, pin):
                low, high = self.route(name, pin, user, user_port)
                arrival = (early + low, late + high)
                kind = self.cells[user]["type"]
                if kind == "TRELLIS_COMB" and user_port in ("A", "B", "C", "D"):
                    if luts is not None and user not in luts:
                        continue
                    self.logic_only(user)
                    pending.append((user, "F", (arrival[0] + self.lut_delay[0], arrival[1] + self.lut_delay[1]),
                                    depth + 1))
                    continue
                key = (user, user_port)
                if key in found:
                    arrival = (min(found[key][0], arrival[0]), max(found[key][1], arrival[1]))
                found[key] = arrival
        return found


class Report(TimingReport):
    """Latest routed arrival at every timed load, as nextpnr prints it."""

    def __init__(self, path):
        super().__init__(path)
        self.arrivals = {}
        for _, endpoint in self.endpoints():
            key = (endpoint["cell"], endpoint["port"])
            self.arrivals.setdefault(key, []).append(round(max(endpoint["delay"]), 3))


def interval(pair):
    return f"{pair[0]:.3f} to {pair[1]:.3f} ns"


def reached(found, cell, port, source):
    if (cell, port) not in found:
        raise BudgetError(f"{source} does not reach {cell}.{port}")
    return found[(cell, port)]


def main():
    parser = argparse.ArgumentParser(description="check the routed QSPI pads against the host port budget")
    parser.add_argument("--routed", required=True, help="routed design written by nextpnr --write")
    parser.add_argument("--report", required=True, help="report.json written with --detailed-timing-report")
    parser.add_argument("--figures", default="doc/qspi_timing.csv")
    parser.add_argument("--grade", type=int, default=8, choices=(7, 8))
    parser.add_argument("--trellis", help="Project Trellis database folder (found from ecppack by default)")
    args = parser.parse_args()
    tally = Tally()

    try:
        # read the budget figures, the timing model and the routed design
        print(f"reading {args.figures} (grade {args.grade})")
        figures = read_figures(args.figures, args.grade, FIGURES)
        timing = trellis_timing(args.trellis)
        print(f"reading the pip classes of grade {args.grade} under {timing}")
        model = PipModel(timing, args.grade)
        print(f"reading {args.report}")
        report = Report(args.report)
        print(f"reading {args.routed}")
        design = Design(args.routed, model, figures["lut_delay"])

        def low(key):
            return figures[key][0]

        def high(key):
            return figures[key][1]

        # clock period
        period = high("sck_period")
        constrained = report.period(CLOCK_PORT)
        tally.check("qspi_sck constraint is the budget's period", abs(constrained - period) < 0.001,
                    f"{constrained:.3f} ns in the routed design, {period:.3f} ns in the budget")

        # pads
        pads = {}
        for port in (CLOCK_PORT, SELECT_PORT, DATA_PORT):
            for name, pad in design.port_pads(port):
                io_type = design.cells[pad].get("attributes", {}).get("IO_TYPE")
                if io_type != IO_TYPE:
                    raise BudgetError(f"{name} is {io_type}, and the buffer figures are for {IO_TYPE}")
                pads[name] = pad
        data_pads = [(name, pad) for name, pad in pads.items() if name.startswith(DATA_PORT + "[")]

        # qspi_sck from its pin to the clock network
        sck_users = design.users(pads[CLOCK_PORT], "O")
        if len(sck_users) != 1 or design.cells[sck_users[0][0]]["type"] != "DCCA":
            raise BudgetError(f"{CLOCK_PORT} drives {len(sck_users)} pins and not one DCCA alone")
        buffer = sck_users[0][0]
        clock_net = design.net_of_bit.get(design.bit(buffer, "CLKO"))
        sck_route = design.routing(pads[CLOCK_PORT], "O")
        leaves = [wire for wire in sck_route.uphill if wire not in sck_route.fanout]
        if len(leaves) != 1 or "CLKI" not in leaves[0]:
            raise BudgetError(f"the {CLOCK_PORT} route ends at {leaves}, not at one DCCA input")
        to_buffer = sck_route.delay(model, design.wire(pads[CLOCK_PORT], "O"), leaves[0])
        board, into = figures["board_trace"], figures["input_buffer"]
        network = figures["global_clock_network"]
        clock = tuple(board[i] + into[i] + to_buffer[i] + network[i] for i in (0, 1))
        print(f"{CLOCK_PORT} pin to {buffer} ({leaves[0]}): {interval(to_buffer)} routed")
        print(f"{CLOCK_PORT} at the flops after the host's edge: {interval(clock)} "
              f"(board {interval(board)}, input buffer {interval(into)}, global network {interval(network)})")

        def on_clock(flop):
            cell = design.cells[flop]
            if design.net_of_bit.get(design.bit(flop, "CLK")) != clock_net:
                raise BudgetError(f"{flop} is not clocked by {clock_net}")
            if cell["parameters"].get("CLKMUX", "CLK") != "CLK":
                raise BudgetError(f"{flop} does not take the rising edge of {CLOCK_PORT}")

        # read data and output enable
        clock_to_out = figures["clock_to_out"]
        launch, enable, release_paths = {}, {}, []
        for name, pad in data_pads:
            flops, others, luts = design.cone(pad, "I")
            if not flops or others:
                raise BudgetError(f"{name} output is driven by {sorted(flops) + sorted(others)}, "
                                  f"not by {CLOCK_PORT} flops alone")
            found = []
            for flop in sorted(flops):
                on_clock(flop)
                found.append(reached(design.arrivals(flop, "Q", clock_to_out, luts), pad, "I", flop))
            launch[name] = (min(f[0] for f in found), max(f[1] for f in found))
            print(f"{name} output: {interval(launch[name])} after the clock at its flops "
                  f"({len(flops)} flop, {len(luts)} LUT)")

            flops, others, luts = design.cone(pad, "T")
            clocked = [flop for flop in sorted(flops)
                       if design.net_of_bit.get(design.bit(flop, "CLK")) == clock_net]
            if not clocked:
                raise BudgetError(f"no {CLOCK_PORT} flop drives the enable of {name}")
            crossing = sorted(set(flops) - set(clocked)) + sorted(f"{cell}.{port}" for cell, port in others)
            if crossing and name == data_pads[0][0]:
                print(f"{DATA_PORT} enable also depends on {', '.join(crossing)}, which this budget does not time")
            found = []
            for flop in clocked:
                on_clock(flop)
                found.append(reached(design.arrivals(flop, "Q", clock_to_out, luts), pad, "T", flop))
            enable[name] = (min(f[0] for f in found), max(f[1] for f in found))
            print(f"{name} enable: {interval(enable[name])} after the clock at its flops")
            for flop in clocked:
                reset = design.cells[flop]["connections"].get("LSR")
                if reset and design.driver(flop, "LSR") == (pads[SELECT_PORT], "O"):
                    release_paths.append((name, pad, flop, luts))

        # Release when qspi_cs_n rises, straight through the enable LUT where qspi_cs_n feeds it
        # and turns the driver off whatever its other inputs, or else through the asynchronous
        # reset of an enable flop
        release, direct = {}, {}
        for name, pad in data_pads:
            lut_cell, _ = design.driver(pad, "T")
            if design.cells[lut_cell]["type"] != "TRELLIS_COMB":
                continue
            inputs = [p for p in "ABCD" if design.cells[lut_cell]["connections"].get(p)
                      and design.driver(lut_cell, p) == (pads[SELECT_PORT], "O")]
            if len(inputs) != 1:
                continue
            text = str(design.cells[lut_cell]["parameters"].get("INITVAL", "")).strip()
            if len(text) != 16 or set(text) - {"0", "1"}:
                raise BudgetError(f"{lut_cell}: cannot parse INITVAL {text!r}")
            table = int(text, 2)
            position = "ABCD".index(inputs[0])
            if not all((table >> index) & 1 for index in range(16) if (index >> position) & 1):
                raise BudgetError(f"{lut_cell} takes {SELECT_PORT} but does not turn off the {name} driver "
                                  f"while it is high")
            found = design.arrivals(pads[SELECT_PORT], "O", (0.0, 0.0), {lut_cell})
            direct[name] = reached(found, pad, "T", SELECT_PORT)
        for name, pad, flop, luts in release_paths:
            if name in direct:
                continue
            parameters = design.cells[flop]["parameters"]
            if parameters.get("SRMODE") != "ASYNC" or parameters.get("LSRMUX", "LSR") != "LSR":
                raise BudgetError(f"{flop} is not reset asynchronously while {SELECT_PORT} is high")
            lut_cell, _ = design.driver(pad, "T")
            if design.cells[lut_cell]["type"] != "TRELLIS_COMB":
                raise BudgetError(f"the enable of {name} is not driven by a LUT")
            inputs = [p for p in "ABCD" if design.cells[lut_cell]["connections"].get(p)
                      and design.driver(lut_cell, p) == (flop, "Q")]
            if len(inputs) != 1:
                raise BudgetError(f"{flop} does not feed the LUT that drives the enable of {name} directly")

            # check that the LUT turns the driver off whatever its other inputs while the flop is reset
            text = str(design.cells[lut_cell]["parameters"].get("INITVAL", "")).strip()
            if len(text) != 16 or set(text) - {"0", "1"}:
                raise BudgetError(f"{lut_cell}: cannot parse INITVAL {text!r}")
            table = int(text, 2)
            reset_value = 1 if parameters.get("REGSET") == "SET" else 0
            position = "ABCD".index(inputs[0])
            off = all((table >> index) & 1 for index in range(16) if (index >> position) & 1 == reset_value)
            if not off:
                raise BudgetError(f"{lut_cell} does not turn off the {name} driver while {flop} is reset")

            reset_arrival = reached(design.arrivals(pads[SELECT_PORT], "O", (0.0, 0.0)), flop, "LSR", SELECT_PORT)
            to_enable = reached(design.arrivals(flop, "Q", (0.0, 0.0), luts), pad, "T", flop)
            release[name] = (reset_arrival, to_enable)
        if len(release) + len(direct) != len(data_pads):
            raise BudgetError(f"{len(release) + len(direct)} of {len(data_pads)} data lines are released by "
                              f"{SELECT_PORT}")

        # command, address and write data, and qspi_cs_n, at their capture flops
        captures, resets, selects = [], [], []
        for name, pad in data_pads + [(SELECT_PORT, pads[SELECT_PORT])]:
            found = design.arrivals(pad, "O", (0.0, 0.0))
            if not found:
                raise BudgetError(f"{name} reaches no flop")
            for (flop, port), arrival in sorted(found.items()):
                if name == SELECT_PORT and port == "T" and flop in [pad for _, pad in data_pads]:
                    continue
                if design.cells[flop]["type"] != "TRELLIS_FF" or port not in ("DI", "M", "CE", "LSR"):
                    raise BudgetError(f"{name} reaches {flop}.{port}, which is not a flop input")
                on_clock(flop)
                row = (f"{name} to {flop}.{port}", arrival)
                if name == SELECT_PORT:
                    (resets if port == "LSR" else selects).append(row)
                elif port == "LSR":
                    raise BudgetError(f"{name} reaches the reset of {flop}")
                else:
                    captures.append(row)
        if not captures or not resets:
            raise BudgetError(f"found {len(captures)} capture inputs of {DATA_PORT} and {len(resets)} reset "
                              f"inputs of {SELECT_PORT}")
        print(f"{DATA_PORT} to {len(captures)} capture inputs: "
              f"{interval((min(r[1][0] for r in captures), max(r[1][1] for r in captures)))}")
        print(f"{SELECT_PORT} to {len(resets)} reset inputs: "
              f"{interval((min(r[1][0] for r in resets), max(r[1][1] for r in resets)))}")

        # Compare the latest arrivals with nextpnr's own before any margin is taken from them.
        compared = {}
        for name, pad in data_pads:
            compared[(pad, "I")] = launch[name][1]
            compared[(pad, "T")] = enable[name][1]
        for label, arrival in captures + resets + selects:
            key = tuple(label.split(" to ", 1)[1].rsplit(".", 1))
            compared[key] = max(compared.get(key, 0.0), arrival[1])
        disagreements = []
        for (cell, port), late in sorted(compared.items()):
            reported = report.arrivals.get((cell, port))
            if not reported:
                disagreements.append(f"{cell}.{port} is not in the report")
            elif not any(abs(late - value) <= AGREEMENT for value in reported):
                disagreements.append(f"{cell}.{port} {late:.3f} ns against {reported} ns")
        tally.check("routed delays agree with nextpnr", not disagreements,
                    f"{len(compared) - len(disagreements)} of {len(compared)} arrivals"
                    + (f", first {disagreements[0]}" if disagreements else ""))

        # read data at the host, launched by the edge at which the host samples the nibble before
        out = figures["output_buffer"]
        valid = {name: clock[1] + launch[name][1] + out[1] + board[1] for name, _ in data_pads}
        change = {name: clock[0] + launch[name][0] + out[0] + board[0] for name, _ in data_pads}
        late_line = max(valid, key=valid.get)
        early_line = min(change, key=change.get)
        setup = period - high("host_setup") - valid[late_line]
        tally.check("read data setup at the host", setup >= 0,
                    f"{setup:+.3f} ns ({late_line} valid {valid[late_line]:.3f} ns after the host's edge)")
        hold = change[early_line] - high("host_hold")
        tally.check("read data hold at the host", hold >= 0,
                    f"{hold:+.3f} ns ({early_line} changes {change[early_line]:.3f} ns after the host's edge)")

        # first nibble and output enable, launched two clocks ahead of their sample
        enabled = figures["enable_buffer"]
        driven = {name: clock[1] + enable[name][1] + enabled[1] + board[1] for name, _ in data_pads}
        late_enable = max(driven, key=driven.get)
        first = 2 * period - high("host_setup") - max(driven[late_enable], valid[late_line])
        tally.check("first nibble and output enable at the host", first >= 0,
                    f"{first:+.3f} ns ({late_enable} driven {driven[late_enable]:.3f} ns after the host's edge)")

        # The host releases the lines before the ninth dummy clock, at whose edge the target drives them.
        turned_on = {name: clock[0] + enable[name][0] + enabled[0] + board[0] for name, _ in data_pads}
        early_enable = min(turned_on, key=turned_on.get)
        tally.check("target drives after the host has released", turned_on[early_enable] >= 0,
                    f"{turned_on[early_enable]:+.3f} ns ({early_enable} driven that long after the edge "
                    f"by which the host has released)")

        # release after qspi_cs_n rises, at the host's pins
        reset_to_output = high("reset_to_output")
        released = {}
        for name, (reset_arrival, to_enable) in release.items():
            released[name] = (board[1] + into[1] + reset_arrival[1] + reset_to_output + to_enable[1]
                              + enabled[1] + board[1])
        for name, to_enable in direct.items():
            released[name] = board[1] + into[1] + to_enable[1] + enabled[1] + board[1]
        late_release = max(released, key=released.get)
        if late_release in direct:
            print(f"release of {late_release}: {board[1]:.3f} + {into[1]:.3f} + {direct[late_release][1]:.3f} "
                  f"routed through the enable LUT + {enabled[1]:.3f} + {board[1]:.3f} = "
                  f"{released[late_release]:.3f} ns")
        else:
            reset_arrival, to_enable = release[late_release]
            print(f"release of {late_release}: {board[1]:.3f} + {into[1]:.3f} + {reset_arrival[1]:.3f} routed to "
                  f"the reset + {reset_to_output:.3f} + {to_enable[1]:.3f} routed to the enable + "
                  f"{enabled[1]:.3f} + {board[1]:.3f} = {released[late_release]:.3f} ns")
        margin = high("cs_high_after_read") - released[late_release]
        tally.check(f"lines released within the {high('cs_high_after_read'):g} ns {SELECT_PORT} high time",
                    margin >= 0, f"{margin:+.3f} ns ({late_release} released {released[late_release]:.3f} ns "
                    f"after {SELECT_PORT} rises)")

        # command, address and write data, sent after the host's falling edge
        host_out = figures["host_output_delay"]
        late_capture = max(captures, key=lambda row: row[1][1])
        early_capture = min(captures, key=lambda row: row[1][0])
        setup = (low("sck_low_time") + clock[0] - high("capture_setup")
                 - (host_out[1] + board[1] + into[1] + late_capture[1][1]))
        tally.check("command, address and write data setup at the target", setup >= 0,
                    f"{setup:+.3f} ns ({late_capture[0]} {late_capture[1][1]:.3f} ns routed)")
        hold = (low("sck_high_time") + host_out[0] + board[0] + into[0] + early_capture[1][0]
                - clock[1] - high("capture_hold"))
        tally.check("command, address and write data hold at the target", hold >= 0,
                    f"{hold:+.3f} ns ({early_capture[0]} {early_capture[1][0]:.3f} ns routed)")

        # qspi_cs_n moves only while qspi_sck is low, at least cs_setup before the first edge and
        # cs_hold after the last one
        for label, rows, settle in (("reset inputs", resets, True), ("sampling flops", selects, False)):
            if not rows:
                continue
            late_row = max(rows, key=lambda row: row[1][1])
            early_row = min(rows, key=lambda row: row[1][0])
            before = high("reset_recovery") if settle else high("capture_setup")
            after = high("reset_recovery") if settle else high("capture_hold")
            recovery = low("cs_setup") + clock[0] - (board[1] + into[1] + late_row[1][1]) - before
            removal = low("cs_hold") + board[0] + into[0] + early_row[1][0] - clock[1] - after
            tally.check(f"{SELECT_PORT} falls ahead of the first edge at the {label}", recovery >= 0,
                        f"{recovery:+.3f} ns ({late_row[0]} {late_row[1][1]:.3f} ns routed)")
            tally.check(f"{SELECT_PORT} rises after the last edge at the {label}", removal >= 0,
                        f"{removal:+.3f} ns ({early_row[0]} {early_row[1][0]:.3f} ns routed)")
    except BudgetError as error:
        tally.check("budget inputs", False, str(error))
    return tally.finish()


if __name__ == "__main__":
    sys.exit(main())
