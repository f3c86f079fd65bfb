"""Plan of a metal-only change on the spare cells"""

import re

SIGNAL = re.compile(r"(tie|open|(net|new|qn|true|clock):(\S+))$")
PIN_NAME = re.compile(r"[A-Za-z]\w*$")
SPARE_CELL = re.compile(r"spare_g(\d{2})_(\w+)$")
FLOP_ROLE = re.compile(r"ff\d+$")


class PlanError(Exception):
    pass


def signal_kind(signal):
    match = SIGNAL.match(signal)
    if not match:
        return None
    return (match.group(1), None) if match.group(2) is None else (match.group(2), match.group(3))


def read_plan(path):
    """Spare cells put to use, with function and pins, and the start's pins that move."""
    spares = {}
    pins = []
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise PlanError(f"cannot read the plan {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "spare":
            if len(words) < 4 or not SPARE_CELL.match(words[1]):
                raise PlanError(f"{where}: spare line without cell, function and pins")
            cell, function = words[1], words[2]
            if cell in spares:
                raise PlanError(f"{where}: {cell} is planned twice")
            connections = {}
            for word in words[3:]:
                pin, _, signal = word.partition("=")
                if not PIN_NAME.match(pin) or signal_kind(signal) is None:
                    raise PlanError(f"{where}: '{word}' is not pin=signal")
                if pin in connections:
                    raise PlanError(f"{where}: pin {pin} of {cell} is planned twice")
                connections[pin] = signal
            spares[cell] = {"function": function, "pins": connections, "line": number}
        elif words[0] == "pin":
            if len(words) != 3 or "/" not in words[1] or signal_kind(words[2]) is None:
                raise PlanError(f"{where}: pin line is not 'pin instance/pin signal'")
            instance, _, pin = words[1].rpartition("/")
            if signal_kind(words[2])[0] == "tie":
                raise PlanError(f"{where}: a pin of the start has no group tie net")
            pins.append({"instance": instance, "pin": pin, "signal": words[2], "line": number})
        else:
            raise PlanError(f"{where}: unknown statement {words[0]}")
    if not spares and not pins:
        raise PlanError(f"{path} plans nothing")
    return {"path": path, "spares": spares, "pins": pins}


def used_flops(plan):
    """Spare flip-flops that the plan puts to use, by instance name."""
    return sorted(cell for cell in plan["spares"] if FLOP_ROLE.fullmatch(SPARE_CELL.match(cell).group(2)))
