import re

from netlist import NetlistError

# SPARE GROUP
# Kind, master, count. Instances are named spare_gNN_<kind>_<index>, and every
# input of a group is on its tie net spare_gNN_low.
GROUP = [("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("inv", "INVx1", 2), ("buf", "BUFx2", 2),
         ("ao21", "AO21x1", 1), ("oa21", "OA21x2", 1), ("xor2", "XOR2x1", 1), ("ao22", "AO22x1", 1),
         ("sdfh", "SDFHx1", 1), ("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]
FLAVOUR = "_ASAP7_75t_L"
MASTERS = {kind: master for kind, master, _ in GROUP}
COUNTS = {kind: count for kind, _, count in GROUP}
SPARE_NAME = re.compile(r"(spare_g\d+)_([a-z0-9]+)_(\d+)")


def tie_net(prefix):
    return f"{prefix}_low"


def spare_group(name):
    """The group prefix of a spare instance name (spare_g00), or None."""
    match = SPARE_NAME.fullmatch(name)
    return match.group(1) if match and match.group(2) in MASTERS else None


def is_kind(master, kind):
    return master.startswith(MASTERS[kind] + "_ASAP7_75t_")


# PATCH BY FUNCTION
# A reference is one of:
#   LABEL/KIND_INDEX.PIN  an output of a spare of the group LABEL
#   @leaf:CLOCK           the clock leaf that the layout picks for a new flop
#   @chain:N.PIN          a pin's net at the last flop of scan chain N
#   NAME or ~NAME         the net that carries a register-file function, or
#                         its complement
class Reference:
    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.kind = None
        spare = re.fullmatch(r"(\w+)/([a-z0-9]+)_(\d+)\.(\w+)", text)
        leaf = re.fullmatch(r"@leaf:(\w+)", text)
        chain = re.fullmatch(r"@chain:(\d+)\.(\w+)", text)
        function = re.fullmatch(r"(~?)([A-Za-z_]\w*(?:\[\d+\])?)", text)
        if spare:
            self.kind = "spare"
            self.spare = f"{spare.group(1)}/{spare.group(2)}_{spare.group(3)}"
            self.pin = spare.group(4)
        elif leaf:
            self.kind = "leaf"
            self.clock = leaf.group(1)
        elif chain:
            self.kind = "chain"
            self.chain = chain.group(1)
            self.pin = chain.group(2)
        elif function:
            self.kind = "function"
            self.inverted = function.group(1) == "~"
            self.function = function.group(2)
        else:
            raise NetlistError(f"{where}: unparsed reference {text!r}")


class Patch:
    def __init__(self, path):
        self.path = path
        self.groups = []
        self.cells = {}
        self.moves = []
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "group" and len(words) == 2:
                self.groups.append(words[1])
            elif words[0] == "cell" and len(words) >= 3:
                spare = words[1]
                self.split(spare, where)
                if spare in self.cells:
                    raise NetlistError(f"{where}: {spare} given twice")
                pins = {}
                for word in words[2:]:
                    pin, equals, text = word.partition("=")
                    if not equals or not text or pin in pins:
                        raise NetlistError(f"{where}: unparsed connection {word!r}")
                    pins[pin] = Reference(text, where)
                    if pins[pin].kind == "spare":
                        self.split(pins[pin].spare, where)
                self.cells[spare] = (pins, where)
            elif words[0] == "move" and len(words) >= 5 and words[3] in ("within", "toward"):
                source = Reference(words[1], where)
                target = Reference(words[2], where)
                if source.kind not in ("function", "chain") or target.kind != "spare":
                    raise NetlistError(f"{where}: a move takes the loads of a function or chain net to a spare output")
                if words[3] == "toward" and (source.kind != "chain" or len(words) != 5):
                    raise NetlistError(f"{where}: 'toward' takes one port and follows a chain net")
                self.split(target.spare, where)
                self.moves.append((source, target, words[3], words[4:], where))
            else:
                raise NetlistError(f"{where}: unparsed line: {line.strip()}")
        for spare, (pins, where) in self.cells.items():
            for reference in pins.values():
                if reference.kind == "spare" and reference.spare not in self.cells:
                    raise NetlistError(f"{where}: {reference.text} is an output of a spare that the patch leaves unused")
        for _, target, _, _, where in self.moves:
            if target.spare not in self.cells:
                raise NetlistError(f"{where}: {target.text} is an output of a spare that the patch leaves unused")

    def split(self, spare, where):
        match = re.fullmatch(r"(\w+)/([a-z0-9]+)_(\d+)", spare)
        if match is None or match.group(2) not in MASTERS:
            raise NetlistError(f"{where}: unknown spare {spare}")
        if match.group(1) not in self.groups:
            raise NetlistError(f"{where}: {spare} is in no declared group")
        if int(match.group(3)) >= COUNTS[match.group(2)]:
            raise NetlistError(f"{where}: a group has {COUNTS[match.group(2)]} {match.group(2)} spares")
        return match.group(1), match.group(2), match.group(3)


# RESOLVED PATCH
# The lines that the layout's rewire step reads, with names as the database
# writes them.
def read_resolved(path):
    inputs = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "input" and len(words) == 4:
            inputs.append((*words[1:], where))
        elif words[0] == "move" and len(words) == 5:
            moves.append((*words[1:], where))
        else:
            raise NetlistError(f"{where}: unparsed line: {line.strip()}")
    if not inputs and not moves:
        raise NetlistError(f"{path}: no input or move line")
    return inputs, moves
