#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_probe.py : probe layouts for the frozen check's M1 item
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import re
import sys

STATEMENT = re.compile(r"^ *- (\S+)(.*?) ;$", re.M | re.S)
LANDING = re.compile(r"^M1 \( (-?\d+) (-?\d+) \) (VIA12\S*)$")
PATCH = re.compile(r"^M1 \( (-?\d+) (-?\d+) \) RECT \(.*\)$")


class ProbeError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Layout:
    """A DEF as OpenROAD writes it, with its signal nets split into a head
    (name, pins and properties) and a list of wiring entries."""

    def __init__(self, path):
        self.path = path
        try:
            self.text = pathlib.Path(path).read_text()
        except OSError as error:
            raise ProbeError(f"cannot read {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", self.text, re.M | re.S)
        if not units or not section:
            raise ProbeError(f"{path}: no UNITS or NETS section")
        self.units = int(units.group(1))
        self.span = section.span(1)
        self.nets = {}
        for match in STATEMENT.finditer(self.text, *self.span):
            self.nets[plain(match.group(1))] = match.group(0)

    def net(self, name):
        if name not in self.nets:
            raise ProbeError(f"{self.path}: no net {name}")
        head, _, wiring = self.nets[name].rstrip(" ;").partition("+ ROUTED")
        entries = [" ".join(entry.split()) for entry in re.split(r"\n\s*NEW ", wiring)] if wiring else []
        return head.rstrip(), entries

    def pins(self, name):
        head, _ = self.net(name)
        return set(re.findall(r"\( (\S+) (\S+) \)", head))

    def replace(self, name, head, entries):
        statement = head
        if entries:
            statement += "\n      + ROUTED " + "".join(entries[:1]) + "".join(f"\n      NEW {entry}" for entry in entries[1:])
        self.nets[name] = statement + " ;"

    def write(self, path):
        """The DEF with every net statement as it now stands. The DEF reader
        refuses the soft partial blockages that the DEF writer gives, and the
        frozen check does not read blockages, so they are left out."""
        start, end = self.span
        body = STATEMENT.sub(lambda match: self.nets[plain(match.group(1))], self.text[start:end])
        text = self.text[:start] + body + self.text[end:]
        pathlib.Path(path).write_text(re.sub(r"^BLOCKAGES \d+ ;$.*?^END BLOCKAGES\n", "", text, flags=re.M | re.S))

    def um(self, value):
        return f"{value / self.units:g}"

    def copy(self):
        twin = object.__new__(Layout)
        twin.__dict__ = dict(self.__dict__, nets=dict(self.nets))
        return twin


def landings(entries):
    """Standalone VIA12 entries of a net: (index, x, y, via)."""
    found = []
    for index, entry in enumerate(entries):
        match = LANDING.match(entry)
        if match:
            found.append((index, int(match.group(1)), int(match.group(2)), match.group(3)))
    return found


def nearest(entries, x, y, net):
    found = landings(entries)
    if not found:
        raise ProbeError(f"net {net} has no standalone VIA12")
    return min(found, key=lambda landing: math.hypot(landing[1] - x, landing[2] - y))


def net_on_pin(layout, instance, pin):
    owners = [name for name in layout.nets if (instance, pin) in layout.pins(name)]
    if len(owners) != 1:
        raise ProbeError(f"{layout.path}: pin {instance}/{pin} is on {len(owners)} nets")
    return owners[0]


def taken_pin(a0, b0, net):
    """The one cell pin that the new net took over from another A0 net."""
    taken = [(instance, pin) for instance, pin in b0.pins(net) - a0.pins(net) if instance != "PIN"]
    if len(taken) != 1:
        raise ProbeError(f"net {net} took {len(taken)} pins from other nets in B0, so --pin must name one")
    return taken[0]


def own_wiring(a0, layout, net):
    """Case 1: the net keeps B0's pins and takes A0's wiring back."""
    if a0.pins(net) != layout.pins(net):
        raise ProbeError(f"net {net} has other pins in B0, so its A0 wiring does not stand for it")
    _, entries = a0.net(net)
    if not landings(entries):
        raise ProbeError(f"net {net} has no standalone VIA12 in A0")
    head, _ = layout.net(net)
    layout.replace(net, head, entries)
    return f"{net}: B0 pins, A0 wiring with {len(landings(entries))} VIA12"


def move_landing(layout, net, pitch):
    """Case 2: the net's first VIA12 one M1 track east, with an M2 stub
    from its old place, so the M2 wire still reaches it."""
    head, entries = layout.net(net)
    index, x, y, via = landings(entries)[0]
    step = round(pitch * layout.units)
    entries[index] = f"M1 ( {x + step} {y} ) {via}"
    entries.append(f"M2 ( {x} {y} ) ( {x + step} * )")
    layout.replace(net, head, entries)
    return f"{net}: {via} at {layout.um(x)} {layout.um(y)} moved to {layout.um(x + step)} {layout.um(y)}"


def land_on_old_place(a0, layout, net, instance, pin, at):
    """Case 3: the new net's VIA12 on the pin takes the place and via of
    the A0 net that held the pin, and its M1 patches there are dropped,
    since the via's enclosure covers them."""
    old_net = net_on_pin(a0, instance, pin)
    if old_net == net:
        raise ProbeError(f"pin {instance}/{pin} is on {net} in A0 already")
    x, y = (round(float(value) * layout.units) for value in at)
    head, entries = layout.net(net)
    index, new_x, new_y, _ = nearest(entries, x, y, net)
    _, old_entries = a0.net(old_net)
    _, old_x, old_y, old_via = nearest(old_entries, new_x, new_y, old_net)
    if math.hypot(old_x - new_x, old_y - new_y) > layout.units:
        raise ProbeError(f"{old_net} has no VIA12 within 1 um of {layout.um(new_x)} {layout.um(new_y)}")
    notes = [f"{net}: VIA12 at {layout.um(new_x)} {layout.um(new_y)} replaced by A0's {old_via} of {old_net} "
             f"at {layout.um(old_x)} {layout.um(old_y)}"]

    kept = []
    for number, entry in enumerate(entries):
        patch = PATCH.match(entry)
        if number == index or (patch and (int(patch.group(1)), int(patch.group(2))) == (old_x, old_y)):
            notes.append(f"{net}: dropped {entry}")
            continue
        kept.append(entry)
    kept.append(f"M1 ( {old_x} {old_y} ) {old_via}")
    if new_y != old_y:
        kept.append(f"M2 ( {new_x} {new_y} ) ( * {old_y} )")
    if new_x != old_x:
        kept.append(f"M2 ( {new_x} {old_y} ) ( {old_x} * )")
    layout.replace(net, head, kept)

    # A via has one net, so any other net's VIA12 at that place goes.
    for other in layout.nets:
        if other == net or f"M1 ( {old_x} {old_y} ) VIA12" not in layout.nets[other]:
            continue
        other_head, other_entries = layout.net(other)
        left = [entry for entry in other_entries if not LANDING.match(entry) or LANDING.match(entry).group(1, 2) != (str(old_x), str(old_y))]
        layout.replace(other, other_head, left)
        notes.append(f"{other}: dropped its VIA12 at {layout.um(old_x)} {layout.um(old_y)}")
    return "\n".join(notes)


def hand_over(layout, instance, pin, net, at):
    """Control on A0 alone: the VIA12 on the pin leaves the pin's net for
    another net, in the same place."""
    old_net = net_on_pin(layout, instance, pin)
    x, y = (round(float(value) * layout.units) for value in at)
    old_head, old_entries = layout.net(old_net)
    index, old_x, old_y, via = nearest(old_entries, x, y, old_net)
    entry = old_entries.pop(index)
    layout.replace(old_net, old_head, old_entries)
    head, entries = layout.net(net)
    layout.replace(net, head, entries + [entry])
    return f"{old_net}: {via} at {layout.um(old_x)} {layout.um(old_y)} handed to {net}"


def scratch_config(template, case, odb, start):
    """The B0 configuration, pointed at a probe database and the A0 start."""
    lines = [f"# probe case {case}, written by eco/frozen_probe.py from {template}"]
    table = None
    for line in pathlib.Path(template).read_text().splitlines():
        heading = re.match(r"^\s*\[+([\w.]+)\]+", line)
        if heading:
            table = heading.group(1)
        key = re.match(r"^\s*(\w+)\s*=", line)
        if table is None and key and key.group(1) == "name":
            continue
        if table == "files" and key and key.group(1) in ("odb", "def", "gds"):
            if key.group(1) == "odb":
                lines.append(f'odb   = "{odb}"')
            continue
        if table == "frozen" and key and key.group(1) == "start":
            lines.append(f'start  = "{start}"')
            continue
        lines.append(line)
        if table is None and key and key.group(1) == "include":
            lines.append(f'name    = "probe-{case}"')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Probe layouts for the frozen check of M1")
    parser.add_argument("--a0", required=True, help="A0 final DEF")
    parser.add_argument("--b0", help="B0 final DEF; without it only the A0 controls are made")
    parser.add_argument("--start", required=True, help="A0 database for [frozen] start")
    parser.add_argument("--config", required=True, help="B0 sign-off configuration")
    parser.add_argument("--own-net", required=True, help="A0 net for cases 1 and 2")
    parser.add_argument("--new-net", required=True, help="B0 net for case 3")
    parser.add_argument("--pin", help="INSTANCE/PIN that the new net took over; found in B0 if left out")
    parser.add_argument("--at", nargs=2, required=True, metavar=("X", "Y"), help="the new net's VIA12 on that pin, um")
    parser.add_argument("--pitch", type=float, default=0.036, help="M1 track pitch, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    a0 = Layout(arguments.a0)
    b0 = Layout(arguments.b0) if arguments.b0 else None
    if arguments.pin:
        instance, _, pin = arguments.pin.rpartition("/")
    elif b0:
        instance, pin = taken_pin(a0, b0, arguments.new_net)
    else:
        raise ProbeError("without B0, --pin must name the pin")
    cases = {}

    # A0 alone
    cases["a0_same"] = (a0, "A0 as it is")
    moved = a0.copy()
    cases["a0_moved"] = (moved, move_landing(moved, arguments.own_net, arguments.pitch))
    handed = a0.copy()
    cases["a0_new_net"] = (handed, hand_over(handed, instance, pin, arguments.new_net, arguments.at))

    # B0 and its three cases
    if b0:
        cases["b0_same"] = (b0, "B0 as it is")
        own = b0.copy()
        cases["own_net"] = (own, own_wiring(a0, own, arguments.own_net))
        moved = own.copy()
        cases["moved"] = (moved, move_landing(moved, arguments.own_net, arguments.pitch))
        new = b0.copy()
        cases["new_net"] = (new, land_on_old_place(a0, new, arguments.new_net, instance, pin, arguments.at))

    for case, (layout, note) in cases.items():
        layout.write(out / f"{case}.def")
        (out / f"{case}.toml").write_text(scratch_config(arguments.config, case, out / f"{case}.odb", arguments.start))
        for line in note.splitlines():
            print(f"frozen_probe: {case:10} {line}")


if __name__ == "__main__":
    try:
        main()
    except ProbeError as error:
        sys.exit(f"frozen_probe: {error}")
