import re
from dataclasses import dataclass, field
from pathlib import Path

from netlist import NetlistError

NUMBER = r"(\d+(?:\.\d+)?)"
CLOCK = re.compile(rf"create_clock\s+-name\s+(\w+)\s+-period\s+{NUMBER}"
                   rf"(?:\s+-waveform\s+\{{\s*{NUMBER}\s+{NUMBER}\s*\}})?\s+\[get_ports\s+\{{?(\w+)\}}?\]$")
CASE = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]$")
LOCAL_SOURCE = re.compile(r"source\s+\$constraints_dir/(\S+)$")


@dataclass
class Clock:
    name: str
    period: float
    rise: float
    fall: float


@dataclass
class Mode:
    path: str
    clocks: dict = field(default_factory=dict)
    cases: dict = field(default_factory=dict)


# MODE CONSTRAINTS
# Only the clocks and the case analysis matter to a simulation. Files sourced
# from the constraints folder are read too; the sign-off library's procedures
# are not.
def read_mode(path):
    mode = Mode(str(path))
    pending = [Path(path)]
    seen = set()
    while pending:
        current = pending.pop(0)
        if current in seen:
            continue
        seen.add(current)
        for number, line in enumerate(current.read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if line.startswith("create_clock"):
                match = CLOCK.match(line)
                if match is None:
                    raise NetlistError(f"{current}:{number}: cannot read '{line}'")
                name, period, rise, fall, port = match.groups()
                period = float(period)
                rise = float(rise) if rise is not None else 0.0
                fall = float(fall) if fall is not None else period / 2
                mode.clocks[port] = Clock(name, period, rise, fall)
            elif line.startswith("set_case_analysis"):
                match = CASE.match(line)
                if match is None:
                    raise NetlistError(f"{current}:{number}: cannot read '{line}'")
                mode.cases[match.group(2)] = int(match.group(1))
            elif line.startswith(("create_generated_clock", "set_logic_")):
                raise NetlistError(f"{current}:{number}: '{line.split()[0]}' is not read by the simulation")
            elif line.startswith("source"):
                match = LOCAL_SOURCE.match(line)
                if match is not None:
                    pending.append(current.parent / match.group(1))
    if not mode.clocks:
        raise NetlistError(f"{path}: no clock")
    return mode
