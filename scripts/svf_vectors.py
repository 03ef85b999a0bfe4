#!/usr/bin/env python3
import math
import re
import sys

NEXT = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = {"RESET": 1, "IDLE": 0, "DRPAUSE": 0, "IRPAUSE": 0}


# A statement outside those of a single-device SVF file stops the converter, so that the check fails rather than
# play a different protocol.
class ProtocolError(Exception):
    pass


def statements(text):
    text = re.sub(r"(!|//)[^\n]*", "", text)
    line = 1
    for part in text.split(";"):
        words = re.findall(r"\([^)]*\)|[^\s()]+", part)
        start = line + part[:len(part) - len(part.lstrip())].count("\n")
        line += part.count("\n")
        if words:
            yield start, words
    if text.split(";")[-1].strip():
        raise ProtocolError(f"line {line}: statement without ';'")


def hex_value(word, length, line):
    if not (word.startswith("(") and word.endswith(")")):
        raise ProtocolError(f"line {line}: cannot read the data {word}")
    digits = re.sub(r"\s", "", word[1:-1])
    if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
        raise ProtocolError(f"line {line}: cannot read the data {word}")
    value = int(digits, 16)
    if value >> length:
        raise ProtocolError(f"line {line}: {word} has bits above its length {length}")
    return value


class Player:
    def __init__(self):
        self.state = None
        self.trst = 1
        self.period_ps = None
        self.end = {"SIR": "IDLE", "SDR": "IDLE"}
        self.run_state = "IDLE"
        self.run_end = None
        self.last = {"SIR": None, "SDR": None}
        self.lines = []
        self.scans = 0
        self.compared = 0

    def cycle(self, tms, tdi=0, expected="-", scan=0, bit=-1, line=0):
        if self.period_ps is None:
            raise ProtocolError(f"line {line}: tck cycles before FREQUENCY")
        update = int(self.state == "DRUPDATE")
        self.lines.append(f"{self.trst} {tms} {tdi} {expected} {update} {scan} {bit} {line}")
        if self.trst == 0:
            self.state = "RESET"
        elif self.state is not None:
            self.state = NEXT[self.state][tms]

    def move(self, target, line):
        if target not in NEXT:
            raise ProtocolError(f"line {line}: no TAP state {target}")
        if self.state is None:
            if target != "RESET":
                raise ProtocolError(f"line {line}: the TAP state is not known before a reset")
            for _ in range(5):
                self.cycle(1, line=line)
            self.state = "RESET"
            return
        paths = {self.state: []}
        queue = [self.state]
        while queue and target not in paths:
            current = queue.pop(0)
            for tms in (0, 1):
                following = NEXT[current][tms]
                if following not in paths:
                    paths[following] = paths[current] + [tms]
                    queue.append(following)
        for tms in paths[target]:
            self.cycle(tms, line=line)

    def statement(self, line, words):
        command = words[0].upper()
        arguments = [word.upper() if not word.startswith("(") else word for word in words[1:]]
        if command == "FREQUENCY":
            if len(arguments) != 2 or arguments[1] != "HZ":
                raise ProtocolError(f"line {line}: cannot read FREQUENCY")
            self.period_ps = round(1e12 / float(arguments[0]))
        elif command == "TRST":
            if arguments not in (["ON"], ["OFF"]):
                raise ProtocolError(f"line {line}: cannot play TRST {' '.join(arguments)}")
            self.trst = 0 if arguments[0] == "ON" else 1
            if self.trst == 0:
                self.state = "RESET"
        elif command in ("ENDIR", "ENDDR"):
            if len(arguments) != 1 or arguments[0] not in STABLE:
                raise ProtocolError(f"line {line}: {command} needs a stable state")
            self.end["S" + command[3:]] = arguments[0]
        elif command == "STATE":
            if not arguments or arguments[-1] not in STABLE:
                raise ProtocolError(f"line {line}: STATE must end in a stable state")
            for target in arguments:
                self.move(target, line)
        elif command in ("HIR", "TIR", "HDR", "TDR"):
            if arguments[:1] != ["0"] or len(arguments) != 1:
                raise ProtocolError(f"line {line}: {command} other than 0 is not played, the block stands alone")
        elif command in ("SIR", "SDR"):
            self.scan(command, arguments, line)
        elif command == "RUNTEST":
            self.runtest(arguments, line)
        else:
            raise ProtocolError(f"line {line}: cannot play {command}")

    def scan(self, command, arguments, line):
        if not arguments or not arguments[0].isdigit() or int(arguments[0]) == 0:
            raise ProtocolError(f"line {line}: {command} needs a length")
        length = int(arguments[0])
        fields = {}
        rest = arguments[1:]
        if len(rest) % 2:
            raise ProtocolError(f"line {line}: cannot read {command}")
        for key, word in zip(rest[0::2], rest[1::2]):
            if key not in ("TDI", "TDO", "MASK", "SMASK"):
                raise ProtocolError(f"line {line}: cannot read {key} in {command}")
            fields[key] = hex_value(word, length, line)

        # TDI, MASK and SMASK carry over from the last scan of the same kind and length. TDO does not.
        last = self.last[command]
        same = last is not None and last["length"] == length
        if "TDI" not in fields:
            if not same:
                raise ProtocolError(f"line {line}: {command} of a new length needs TDI")
            fields["TDI"] = last["TDI"]
        if "MASK" not in fields:
            fields["MASK"] = last["MASK"] if same else (1 << length) - 1
        fields["length"] = length
        self.last[command] = fields

        self.scans += 1
        self.move("IRSHIFT" if command == "SIR" else "DRSHIFT", line)
        for bit in range(length):
            expected = "-"
            if "TDO" in fields and fields["MASK"] >> bit & 1:
                expected = str(fields["TDO"] >> bit & 1)
                self.compared += 1
            self.cycle(int(bit == length - 1), fields["TDI"] >> bit & 1, expected, self.scans, bit, line)
        self.move(self.end[command], line)

    def runtest(self, arguments, line):
        if arguments and arguments[0] in STABLE:
            self.run_state = arguments.pop(0)
            self.run_end = None
        end = None
        if len(arguments) >= 2 and arguments[-2] == "ENDSTATE":
            end = arguments[-1]
            if end not in STABLE:
                raise ProtocolError(f"line {line}: ENDSTATE needs a stable state")
            arguments = arguments[:-2]
        count = 0
        if len(arguments) >= 2 and arguments[1] == "TCK":
            count = int(arguments[0])
            arguments = arguments[2:]
        elif len(arguments) >= 2 and arguments[1] != "SEC":
            raise ProtocolError(f"line {line}: RUNTEST counts only TCK")
        if len(arguments) >= 2 and arguments[1] == "SEC":
            count = max(count, math.ceil(float(arguments[0]) * 1e12 / self.period_ps))
            arguments = arguments[2:]
        if arguments:
            raise ProtocolError(f"line {line}: cannot read RUNTEST {' '.join(arguments)}")
        self.run_end = end or self.run_end or self.run_state
        self.move(self.run_state, line)
        for _ in range(count):
            self.cycle(STABLE[self.run_state], line=line)
        self.move(self.run_end, line)


def main():
    if len(sys.argv) != 3:
        print("mbist_netlist: FAIL, usage: svf_vectors.py PROTOCOL OUTPUT")
        sys.exit(1)
    source, output = sys.argv[1:]
    player = Player()
    try:
        with open(source) as file:
            for line, words in statements(file.read()):
                player.statement(line, words)
    except (OSError, ValueError, ProtocolError) as error:
        print(f"mbist_netlist: FAIL, {source}: {error}")
        sys.exit(1)
    if not player.compared:
        print(f"mbist_netlist: FAIL, {source} compares no tdo bit")
        sys.exit(1)
    with open(output, "w") as file:
        file.write(f"period_ps {player.period_ps}\n")
        file.write("\n".join(player.lines) + "\n")
    print(f"mbist_netlist: {source} gives {len(player.lines)} tck cycles of {player.period_ps} ps, "
          f"{player.scans} scans and {player.compared} compared tdo bits")


if __name__ == "__main__":
    main()
