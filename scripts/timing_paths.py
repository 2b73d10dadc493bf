import re

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*({NUMBER})?\s+({NUMBER})\s+(?:([\^v])\s+)?(\S.*?)\s*$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
PIN = re.compile(r"^(\S+) \(([^)]+)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CLOCKED_BY = re.compile(r"clocked by (\S+)|against (?:rising|falling)-edge clock (\S+)")

STEP = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                  r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
                  r"|clock gating (setup|hold) time|(input|output) external delay|(max|min)_delay|time borrowed from endpoint"
                  r"|time given to startpoint|open edge clock latency)$")

# rows that belong to a clock path, in the launch or capture section
CLOCK_ROWS = ("clock source latency", "clock network delay")


class ReportError(Exception):
    pass


class Path:
    def __init__(self, line_number):
        self.line_number = line_number
        self.start = self.end = None
        self.start_kind = self.end_kind = ""
        self.group = self.side = None
        self.launch = []
        self.capture = []
        self.arrival = self.required = self.slack = None

    def clock(self, kind):
        match = CLOCKED_BY.search(kind)
        return match and (match.group(1) or match.group(2))

    @property
    def start_clock(self):
        return self.clock(self.start_kind)

    @property
    def end_clock(self):
        return self.clock(self.end_kind)

    def register_pair(self):
        return ("input port" not in self.start_kind and "output port" not in self.end_kind
                and "gating-check" not in self.end_kind and self.start_clock is not None
                and self.start_clock == self.end_clock and self.edge(self.capture) is not None)

    @staticmethod
    def edge(rows):
        for row in rows:
            match = CLOCK_EDGE.match(row["text"])
            if match:
                return row["time"]
        return None

    # first data row of the launch section
    def launch_split(self):
        for index, row in enumerate(self.launch):
            if row["text"] == "input external delay":
                return index
            if row["pin"] and row["pin"].startswith(self.start + "/"):
                return index + 1
            if row["pin"] == self.start:
                return index
        raise ReportError(f"line {self.line_number}: no clock pin of startpoint {self.start}")

    def launch_latency(self):
        rows = self.launch[:self.launch_split()]
        return sum(row["incr"] or 0.0 for row in rows
                   if row["pin"] or row["text"].startswith(CLOCK_ROWS))

    def capture_latency(self):
        total = 0.0
        for row in self.capture:
            if row["text"] == "output external delay":
                break
            if row["pin"] or row["text"].startswith(CLOCK_ROWS):
                total += row["incr"] or 0.0
        return total

    def capture_row(self, name):
        return sum(row["incr"] or 0.0 for row in self.capture if row["text"] == name)

    @property
    def crpr(self):
        return self.capture_row("clock reconvergence pessimism")

    # capture clock arrival with the pessimism removed, less launch clock arrival
    def skew(self):
        return self.capture_latency() + self.crpr - self.launch_latency()

    def capture_clock_pin(self):
        for row in self.capture:
            if row["pin"] and row["pin"].startswith(self.end + "/"):
                return row
        return None


# every path of a listing in the full formats, where an unknown line is an error
def read_paths(file_name):
    paths = []
    path = None
    section = None
    pending = None
    with open(file_name) as report:
        lines = report.read().splitlines()
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if pending:
            if not (stripped.startswith("(") and stripped.endswith(")")):
                raise ReportError(f"line {number}: no kind after {pending}")
            setattr(path, pending, stripped[1:-1])
            pending = None
            continue
        point = POINT.match(line)
        if point:
            if point.group(1) == "Startpoint":
                path = Path(number)
                paths.append(path)
                section = "header"
                path.start = point.group(2)
                if point.group(3) is None:
                    pending = "start_kind"
                else:
                    path.start_kind = point.group(3)
            else:
                if path is None or path.end is not None:
                    raise ReportError(f"line {number}: endpoint without startpoint")
                path.end = point.group(2)
                if point.group(3) is None:
                    pending = "end_kind"
                else:
                    path.end_kind = point.group(3)
            continue
        if path is None:
            if stripped:
                raise ReportError(f"line {number}: unparsed: {line}")
            continue
        if stripped == "" or set(stripped) == {"-"}:
            continue
        if stripped.startswith("Path Group: "):
            path.group = stripped[len("Path Group: "):]
            continue
        if stripped.startswith("Path Type: "):
            path.side = stripped[len("Path Type: "):]
            continue
        if re.match(r"^(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$", stripped):
            section = "launch"
            continue
        slack = SLACK.match(line)
        if slack:
            path.slack = float(slack.group(1))
            section = "done"
            continue
        row = ROW.match(line)
        if not row or section not in ("launch", "capture", "summary"):
            raise ReportError(f"line {number}: unparsed: {line}")
        incr = float(row.group(1)) if row.group(1) else None
        time = float(row.group(2))
        text = row.group(4)
        if text == "data arrival time":
            if section == "launch":
                path.arrival = time
                section = "capture"
            continue
        if text == "data required time":
            if section == "capture":
                path.required = time
                section = "summary"
            continue
        if section == "summary":
            raise ReportError(f"line {number}: unparsed: {line}")
        pin = cell = None
        match = PIN.match(text)
        if row.group(3) and match:
            pin, cell = match.groups()
        elif not STEP.match(text):
            raise ReportError(f"line {number}: unparsed: {line}")
        entry = {"incr": incr, "time": time, "text": text, "pin": pin, "cell": cell, "line": number}
        (path.launch if section == "launch" else path.capture).append(entry)
    if pending:
        raise ReportError(f"{file_name}: report ends inside a path header")
    for path in paths:
        if None in (path.start, path.end, path.group, path.side, path.arrival, path.required, path.slack):
            raise ReportError(f"line {path.line_number}: incomplete path from {path.start}")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin
