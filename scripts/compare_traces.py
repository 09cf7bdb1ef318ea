#!/usr/bin/env python3
"""Compares the port traces of the bench runs of two benches, run by run.

Usage: compare_traces.py RUNS.tsv BASE_DIR NEW_DIR HOST_RUN TABLE.txt

Each folder holds the bench (mugwort_gl_tb.sv) and, for run NN of the run
table, runNN.vcd, runNN.log and runNN.status. Every run but the host must
give the same value changes at the same times and end at the same time.
The host run is compared up to the time that the new bench prints on its
saturation line, which must stand once in the host's new log and in no
other new log. Both sides of every run must exit 0 and end with BENCH PASS.
"""
import concurrent.futures
import csv
import os
import re
import sys

CUT_TEXT = "saturation fields start at"
CUT_LINE = re.compile(r"^saturation fields start at (\d+\.\d{3}) ns$")
TIME_UNITS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1}
SCALAR_START = set("01xzXZ")
VECTOR_START = set("bBrR")
SKIPPED_KEYWORDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}


class Unreadable(Exception):
    pass


# BENCH AND LOGS
def dut_nets(bench_path):
    with open(bench_path, encoding="utf-8") as handle:
        text = handle.read()
    instance = re.search(r"^\s*mugwort_gl\s+dut\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        raise Unreadable("no instance dut of mugwort_gl in %s" % bench_path)
    nets = []
    for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(1)):
        net = net.strip()
        if not re.fullmatch(r"[A-Za-z_]\w*", net):
            raise Unreadable("port %s of dut is bound to '%s', which is not a bench net" % (port, net))
        nets.append(net)
    if not nets:
        raise Unreadable("the instance dut in %s binds no port" % bench_path)
    return nets


def read_run_log(folder, number):
    with open(os.path.join(folder, "run%s.status" % number)) as handle:
        status = handle.read().strip()
    if status != "0":
        raise Unreadable("the simulator exited with %s in %s" % (status or "nothing", folder))
    with open(os.path.join(folder, "run%s.log" % number), encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    printed = [line for line in lines if line.strip()]
    if not printed or printed[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        raise Unreadable("the run in %s does not end with BENCH PASS" % folder)
    return lines


def cut_time_ps(lines):
    found = [line for line in lines if CUT_TEXT in line]
    if len(found) != 1:
        raise Unreadable("the host's new log has %d saturation lines, not one" % len(found))
    match = CUT_LINE.match(found[0])
    if not match:
        raise Unreadable("saturation line not understood: %s" % found[0])
    whole, fraction = match.group(1).split(".")
    return int(whole) * 1000 + int(fraction)


# VALUE CHANGE DUMPS
class Trace:
    def __init__(self, path):
        self.path = path
        self.handle = open(path, encoding="ascii", errors="replace")
        self.names = {}
        self.scale = None
        self.read_header()

    def read_header(self):
        tokens = []
        for line in self.handle:
            tokens.extend(line.split())
            if "$enddefinitions" in tokens:
                break
        else:
            raise Unreadable("%s has no $enddefinitions" % self.path)

        position = 0
        while position < len(tokens):
            token = tokens[position]
            end = tokens.index("$end", position) if token.startswith("$") and token != "$end" else position
            body = tokens[position + 1:end]
            if token == "$timescale":
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps)", "".join(body))
                if not match:
                    raise Unreadable("%s: timescale '%s' not understood" % (self.path, " ".join(body)))
                self.scale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif token == "$var":
                if len(body) < 4:
                    raise Unreadable("%s: short $var %s" % (self.path, " ".join(body)))
                self.names.setdefault(body[2], []).append(body[3])
            position = end + 1

        if self.scale is None:
            raise Unreadable("%s has no timescale" % self.path)
        signals = [name for names in self.names.values() for name in names]
        if len(signals) != len(set(signals)):
            raise Unreadable("%s holds a signal name twice" % self.path)
        self.signals = set(signals)

    def steps(self):
        """Yields (time in ps, {signal: (value, ...)}) for each time step."""
        time = None
        changes = {}
        in_comment = False
        for number, line in enumerate(self.handle, 1):
            if in_comment:
                in_comment = "$end" not in line
                continue
            if not line.strip():
                continue
            first = line[0]
            if first == "#":
                try:
                    next_time = int(line[1:]) * self.scale
                except ValueError:
                    raise Unreadable("%s: time line '%s' not understood" % (self.path, line.strip()))
                if time is not None and next_time < time:
                    raise Unreadable("%s: time runs back at %s" % (self.path, line.strip()))
                if next_time != time:
                    if time is not None:
                        yield time, changes
                    time, changes = next_time, {}
                continue
            if first in SCALAR_START:
                value, code = first, line[1:].strip()
            elif first in VECTOR_START:
                fields = line[1:].split()
                if len(fields) != 2:
                    raise Unreadable("%s: value line '%s' not understood" % (self.path, line.strip()))
                value, code = first.lower() + fields[0], fields[1]
            elif first == "$":
                keyword = line.split()[0]
                if keyword == "$comment":
                    in_comment = "$end" not in line
                    continue
                if keyword not in SKIPPED_KEYWORDS:
                    raise Unreadable("%s: keyword %s in the value changes" % (self.path, keyword))
                continue
            else:
                raise Unreadable("%s: line '%s' not understood" % (self.path, line.strip()))
            if time is None or code not in self.names:
                raise Unreadable("%s: change '%s' outside a time step or of no signal" % (self.path, line.strip()))
            for name in self.names[code]:
                changes[name] = changes.get(name, ()) + (value,)
        if time is None:
            raise Unreadable("%s holds no time step" % self.path)
        yield time, changes


def nanoseconds(time_ps):
    return "%d.%03d ns" % divmod(time_ps, 1000)


def step_difference(time, base, new, order):
    for name in order:
        if base.get(name) != new.get(name):
            base_text = "%s" % base[name][-1] if name in base else "no change"
            new_text = "%s" % new[name][-1] if name in new else "no change"
            return "%s %s: %s in the base, %s in the new bench" % (nanoseconds(time), name, base_text, new_text)
    return None


def compare_steps(base_trace, new_trace, order, cut):
    """Returns (changes compared, first difference or None, end text)."""
    base_steps = base_trace.steps()
    new_steps = new_trace.steps()
    compared = 0
    base_step = next(base_steps, None)
    new_step = next(new_steps, None)
    while base_step is not None or new_step is not None:
        if cut is not None:
            base_past = base_step is None or base_step[0] >= cut
            new_past = new_step is None or new_step[0] >= cut
            if base_past and new_past:
                if base_step is None or new_step is None:
                    side = "base" if base_step is None else "new bench"
                    return compared, "the %s's trace ends before the cut at %s" % (side, nanoseconds(cut)), ""
                return compared, None, "cut at %s" % nanoseconds(cut)
        if base_step is None or new_step is None:
            time, changes = new_step if base_step is None else base_step
            side = "new bench" if base_step is None else "base"
            return compared, "%s: %d changes in the %s alone, past the other's end" % (
                nanoseconds(time), sum(len(v) for v in changes.values()), side), ""
        if base_step[0] != new_step[0]:
            time = min(base_step[0], new_step[0])
            empty = {}
            base_changes = base_step[1] if base_step[0] == time else empty
            new_changes = new_step[1] if new_step[0] == time else empty
            difference = step_difference(time, base_changes, new_changes, order)
            return compared, difference or "%s: a time step in one trace alone" % nanoseconds(time), ""
        difference = step_difference(base_step[0], base_step[1], new_step[1], order)
        if difference:
            return compared, difference, ""
        compared += sum(len(values) for values in base_step[1].values())
        end = base_step[0]
        base_step = next(base_steps, None)
        new_step = next(new_steps, None)
    if cut is not None:
        return compared, "both traces end before the cut at %s" % nanoseconds(cut), ""
    return compared, None, "both end at %s" % nanoseconds(end)


# ONE RUN
def compare_run(run, base_dir, new_dir, host, base_nets, new_nets):
    number, name = run["number"], run["name"]
    try:
        read_run_log(base_dir, number)
        new_log = read_run_log(new_dir, number)
        if name == host:
            cut = cut_time_ps(new_log)
        else:
            if any(CUT_TEXT in line for line in new_log):
                raise Unreadable("the new log of a run other than the host has a saturation line")
            cut = None

        base_trace = Trace(os.path.join(base_dir, "run%s.vcd" % number))
        new_trace = Trace(os.path.join(new_dir, "run%s.vcd" % number))
        for trace, nets in ((base_trace, base_nets), (new_trace, new_nets)):
            if trace.signals != set(nets):
                missing = sorted(set(nets) - trace.signals)
                extra = sorted(trace.signals - set(nets))
                raise Unreadable("%s does not hold the dut's nets (missing %s, extra %s)"
                                 % (trace.path, missing or "none", extra or "none"))
        compared, difference, end = compare_steps(base_trace, new_trace, new_nets, cut)
        if compared == 0 and difference is None:
            difference = "no change compared"
        verdict = "PASS" if difference is None else "FAIL"
        return name, compared, difference or "none, %s" % end, verdict
    except (OSError, Unreadable) as error:
        return name, 0, "cannot run: %s" % error, "FAIL"


def main(arguments):
    if len(arguments) != 5:
        sys.exit("usage: compare_traces.py RUNS.tsv BASE_DIR NEW_DIR HOST_RUN TABLE.txt")
    runs_path, base_dir, new_dir, host, table_path = arguments

    with open(runs_path, newline="") as handle:
        runs = list(csv.DictReader(handle, delimiter="\t"))
    if not runs or [run["name"] for run in runs].count(host) != 1:
        sys.exit("the run table %s lists %d runs and the host %s %d times"
                 % (runs_path, len(runs), host, [run["name"] for run in runs].count(host)))
    base_nets = dut_nets(os.path.join(base_dir, "mugwort_gl_tb.sv"))
    new_nets = dut_nets(os.path.join(new_dir, "mugwort_gl_tb.sv"))

    with concurrent.futures.ProcessPoolExecutor(max_workers=4) as pool:
        rows = list(pool.map(compare_run, runs, [base_dir] * len(runs), [new_dir] * len(runs),
                             [host] * len(runs), [base_nets] * len(runs), [new_nets] * len(runs)))

    width = max(len(row[0]) for row in rows)
    difference_width = max(len(row[2]) for row in rows)
    row_format = "%%-%ds  %%16s  %%-%ds  %%s" % (width, difference_width)
    header = row_format % ("run", "changes compared", "first difference", "verdict")
    lines = [header, "-" * len(header)]
    for name, compared, difference, verdict in rows:
        lines.append(row_format % (name, "{:,}".format(compared), difference, verdict))
    passed = sum(1 for row in rows if row[3] == "PASS")
    lines.append("")
    lines.append("PORT TRACES %s: %d of %d runs equal" % ("PASS" if passed == len(rows) else "FAIL", passed, len(rows)))

    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
