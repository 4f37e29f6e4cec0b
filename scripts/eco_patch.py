"""Reads the netlist patch of a metal-only change (tap, net and connect lines)."""

from pathlib import Path

SPARE_PREFIX = "spare_"


class PatchError(Exception):
    pass


class Patch:
    def __init__(self, path):
        self.path = str(path)
        self.taps = {}
        self.nets = []
        self.connects = []

    def spares(self):
        """The spare cells that the patch connects, in name order."""
        return sorted({cell for cell, _, _ in self.connects if cell.startswith(SPARE_PREFIX)})

    def pins(self, cell):
        return {pin: net for owner, pin, net in self.connects if owner == cell}

    def terminals(self, net):
        return sorted((cell, pin) for cell, pin, target in self.connects if target == net)


def split_pin(text, number, path):
    cell, slash, pin = text.rpartition("/")
    if not slash or not cell or not pin:
        raise PatchError(f"{path}:{number}: {text} is not CELL/PIN")
    return cell, pin


def read_patch(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error}")
    patch = Patch(path)
    connected = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword, fields = words[0], words[1:]
        if keyword == "tap" and len(fields) == 2:
            net = fields[0]
            if net in patch.taps or net in patch.nets:
                raise PatchError(f"{path}:{number}: net {net} is named twice")
            patch.taps[net] = split_pin(fields[1], number, path)
        elif keyword == "net" and len(fields) == 1:
            net = fields[0]
            if net in patch.taps or net in patch.nets:
                raise PatchError(f"{path}:{number}: net {net} is named twice")
            patch.nets.append(net)
        elif keyword == "connect" and len(fields) == 2:
            cell, pin = split_pin(fields[0], number, path)
            net = fields[1]
            if net not in patch.taps and net not in patch.nets:
                raise PatchError(f"{path}:{number}: net {net} is neither tapped nor new")
            if (cell, pin) in connected:
                raise PatchError(f"{path}:{number}: {cell}/{pin} is connected twice")
            connected.add((cell, pin))
            patch.connects.append((cell, pin, net))
        else:
            raise PatchError(f"{path}:{number}: cannot read {line.strip()}")
    if not patch.connects:
        raise PatchError(f"{path}: no connect line")
    unused = [net for net in patch.nets if not patch.terminals(net)]
    if unused:
        raise PatchError(f"{path}: new net {unused[0]} is connected to nothing")
    return patch
