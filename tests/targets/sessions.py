"""Results of the timing sessions"""

import re

CLOCK = re.compile(
    r"^clock (\S+) (\S+) registers (\d+)"
    r"(?: min (-?[\d.]+) max (-?[\d.]+) mean (-?[\d.]+) skew (-?[\d.]+))?$")
CHECK = re.compile(r"^(setup|hold) wns (-?[\d.]+) tns (-?[\d.]+) violations (\d+)$")
SLEW = re.compile(r"^slew violations (\d+) worst ([\d.]+)$")
LOCKUP = re.compile(r"^lockup latches (\d+) setup (-?[\d.]+) hold (-?[\d.]+)$")


class SessionError(Exception):
    pass


def read_session(path):
    """Figures of one session: checks, clocks by name and group, unannotated nets"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SessionError(f"{path}: {error.strerror}")
    session = {"checks": {}, "clocks": {}, "unannotated": None, "partial": None, "name": None,
               "seconds": None, "references": {}, "lockup": None, "slew": None}
    for line in lines:
        words = line.split()
        match_clock = CLOCK.match(line)
        match_check = CHECK.match(line)
        match_lockup = LOCKUP.match(line)
        match_slew = SLEW.match(line)
        if words and words[0] == "session" and len(words) == 4:
            session["name"] = words[1:]
        elif words and words[0] == "unannotated" and len(words) == 2 and words[1].isdigit():
            session["unannotated"] = int(words[1])
        elif words and words[0] == "partial" and len(words) == 2 and words[1].isdigit():
            session["partial"] = int(words[1])
        elif words and words[0] == "seconds" and len(words) == 2 and words[1].isdigit():
            session["seconds"] = int(words[1])
        elif words and words[0] == "reference" and len(words) == 3:
            session["references"][words[1]] = words[2]
        elif match_slew:
            session["slew"] = {"violations": int(match_slew.group(1)), "worst": float(match_slew.group(2))}
        elif match_lockup:
            session["lockup"] = {
                "latches": int(match_lockup.group(1)),
                "setup": float(match_lockup.group(2)),
                "hold": float(match_lockup.group(3)),
            }
        elif match_check:
            session["checks"][match_check.group(1)] = {
                "wns": float(match_check.group(2)),
                "tns": float(match_check.group(3)),
                "violations": int(match_check.group(4)),
            }
        elif match_clock:
            name, group, count = match_clock.group(1), match_clock.group(2), int(match_clock.group(3))
            figures = {"registers": count}
            if count:
                if match_clock.group(4) is None:
                    raise SessionError(f"{path}: no figures for {count} registers in {line!r}")
                for key, index in (("min", 4), ("max", 5), ("mean", 6), ("skew", 7)):
                    figures[key] = float(match_clock.group(index))
            session["clocks"].setdefault(name, {})[group] = figures
        else:
            raise SessionError(f"{path}: cannot read {line!r}")
    if None in (session["name"], session["unannotated"], session["partial"], session["seconds"]):
        raise SessionError(f"{path} is incomplete")
    return session
