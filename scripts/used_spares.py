# ============================================================================
# used_spares.py : list of the spare cells that an ECO connected
# ============================================================================

from check_report import Unreadable


def plain(name):
    return name.replace("\\", "")


def read_used(path):
    """{instance: {"master", "role", "pins": {pin: net}}} from an ECO's list,
    one 'used INSTANCE MASTER ROLE PIN:NET ...' line a spare."""
    used = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "used" or len(fields) < 5:
            raise Unreadable(f"{path} line {number} is not a used-spare line: {line.strip()}")
        name = plain(fields[1])
        if name in used:
            raise Unreadable(f"{path} line {number} lists {name} a second time")
        pins = {}
        for entry in fields[4:]:
            pin, colon, net = entry.partition(":")
            if not colon or not pin or not net:
                raise Unreadable(f"{path} line {number}: {entry} is not PIN:NET")
            if pin in pins:
                raise Unreadable(f"{path} line {number} lists pin {pin} of {name} twice")
            pins[pin] = plain(net)
        used[name] = {"master": fields[2], "role": fields[3], "pins": pins}
    return used

