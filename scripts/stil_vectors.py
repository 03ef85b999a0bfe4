#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};=])
  | (?P<word>[^\s{};="']+)
""", re.X | re.S)


# Anything outside the STIL 1.0 subset that ATPG tools write for a scan protocol stops the reader with the line that
# it cannot take, so that the check fails rather than play a different protocol.
class ProtocolError(Exception):
    pass


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def name(self):
        return self.text[1:-1] if self.kind == "string" else self.text


class Statement:
    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    def keyword(self):
        return self.words[0].text if self.words else ""


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ProtocolError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, index, closing):
    statements = []
    words = []
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token.kind == "punct" and token.text == "}":
            if not closing or words:
                raise ProtocolError(f"line {token.line}: unexpected '}}'")
            return statements, index
        if token.kind == "punct" and token.text == ";":
            if words:
                statements.append(Statement(words, None, words[0].line))
            words = []
        elif token.kind == "punct" and token.text == "{":
            block, index = parse_block(tokens, index, True)
            statements.append(Statement(words, block, words[0].line if words else token.line))
            words = []
        else:
            words.append(token)
            if token.kind == "ann" and len(words) == 2 and words[0].text == "Ann":
                words = []
    if closing:
        raise ProtocolError("the file ends inside a block")
    if words:
        raise ProtocolError(f"line {words[0].line}: statement without ';'")
    return statements, index


def expect(condition, statement, message):
    if not condition:
        raise ProtocolError(f"line {statement.line}: {message}")


def time_ps(token, statement):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*", token.text[1:-1]) if token.kind == "expr" else None
    expect(match, statement, f"cannot read the time {token.text}")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    return round(value)


class Protocol:
    def __init__(self, statements):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.exec_burst = None
        for statement in statements:
            self.top(statement)
        if self.exec_burst is None:
            raise ProtocolError("no PatternExec")

    def resolve(self, token, statement):
        name = token.name()
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise ProtocolError(f"line {statement.line}: no signal or group {name}")

    def top(self, statement):
        keyword = statement.keyword()
        if keyword == "STIL":
            expect(len(statement.words) == 2 and statement.words[1].text == "1.0" and statement.block is None,
                   statement, "only STIL 1.0 without extensions is read")
        elif keyword in ("Header", "Ann"):
            pass
        elif keyword == "Signals":
            for entry in statement.block:
                expect(len(entry.words) == 2 and entry.words[1].text in ("In", "Out"), entry, "cannot read the signal")
                name = entry.words[0].name()
                attributes = [item.keyword() for item in entry.block or []]
                expect(set(attributes) <= {"ScanIn", "ScanOut"}, entry, f"cannot read the attributes of {name}")
                self.signals[name] = entry.words[1].text
                self.order.append(name)
        elif keyword == "SignalGroups":
            for entry in statement.block:
                if entry.keyword() == "Ann":
                    continue
                expect(len(entry.words) == 3 and entry.words[1].text == "=" and entry.words[2].kind == "expr",
                       entry, "cannot read the group")
                members = []
                for part in entry.words[2].text[1:-1].split("+"):
                    part = part.strip()
                    expect(re.fullmatch(r'"[^"]+"', part), entry, f"cannot read the group member {part}")
                    members += self.resolve(Token("string", part, entry.line), entry)
                self.groups[entry.words[0].name()] = members
        elif keyword == "ScanStructures":
            for entry in statement.block:
                expect(entry.keyword() == "ScanChain" and entry.block is not None, entry, "cannot read the chain")
                self.chain(entry)
        elif keyword == "Timing":
            for entry in statement.block:
                expect(entry.keyword() == "WaveformTable" and entry.block is not None, entry, "cannot read the table")
                self.table(entry)
        elif keyword == "PatternBurst":
            lists = [item for item in statement.block if item.keyword() == "PatList"]
            expect(len(lists) == 1, statement, "a PatternBurst needs one PatList")
            self.bursts[statement.words[1].name()] = [item.words[0].name() for item in lists[0].block]
        elif keyword == "PatternExec":
            bursts = [item for item in statement.block if item.keyword() == "PatternBurst"]
            expect(len(bursts) == 1 and len(statement.block) == 1, statement, "cannot read the PatternExec")
            self.exec_burst = bursts[0].words[1].name()
        elif keyword in ("Procedures", "MacroDefs"):
            target = self.procedures if keyword == "Procedures" else self.macros
            for entry in statement.block:
                if entry.keyword() == "Ann":
                    continue
                expect(entry.block is not None and len(entry.words) == 1, entry, "cannot read the definition")
                target[entry.words[0].name()] = entry.block
        elif keyword == "Pattern":
            expect(statement.block is not None and len(statement.words) == 2, statement, "cannot read the pattern")
            self.patterns[statement.words[1].name()] = statement.block
        else:
            raise ProtocolError(f"line {statement.line}: cannot read the block {keyword}")

    def chain(self, entry):
        chain = {"name": entry.words[1].name(), "cells": [], "line": entry.line}
        for item in entry.block:
            keyword = item.keyword()
            if keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                expect(len(item.words) == 2, item, f"cannot read {keyword}")
                chain[keyword] = self.resolve(item.words[1], item)[0]
            elif keyword in ("ScanLength", "ScanInversion"):
                expect(len(item.words) == 2 and item.words[1].text.isdigit(), item, f"cannot read {keyword}")
                chain[keyword] = int(item.words[1].text)
            elif keyword == "ScanCells":
                inverted = 0
                for word in item.words[1:]:
                    if word.text == "!":
                        inverted ^= 1
                    else:
                        chain["cells"].append((word.name(), inverted))
                        inverted = 0
                chain["tail"] = inverted
            elif keyword != "Ann":
                raise ProtocolError(f"line {item.line}: cannot read {keyword} in a chain")
        for key in ("ScanIn", "ScanOut", "ScanLength", "ScanMasterClock", "tail"):
            expect(key in chain, entry, f"chain {chain['name']} has no {key if key != 'tail' else 'ScanCells'}")
        expect(chain["ScanLength"] == len(chain["cells"]), entry,
               f"chain {chain['name']} has ScanLength {chain['ScanLength']} and {len(chain['cells'])} cells")
        parity = (sum(inverted for _, inverted in chain["cells"]) + chain["tail"]) % 2
        expect(chain.get("ScanInversion", parity) == parity, entry,
               f"chain {chain['name']} has ScanInversion {chain.get('ScanInversion')} and {parity} by its cells")
        self.chains.append(chain)

    def table(self, entry):
        table = {"name": entry.words[1].name(), "period": None, "waves": {}}
        for item in entry.block:
            if item.keyword() == "Period":
                table["period"] = time_ps(item.words[1], item)
            elif item.keyword() == "Waveforms":
                for wave in item.block:
                    signals = self.resolve(wave.words[0], wave)
                    for form in wave.block:
                        characters = form.words[0].text
                        events = {character: [] for character in characters}
                        for step in form.block:
                            expect(len(step.words) == 2, step, "cannot read the event")
                            when = time_ps(step.words[0], step)
                            choices = step.words[1].text.split("/")
                            if len(choices) == 1:
                                choices = choices * len(characters)
                            expect(len(choices) == len(characters), step, "events and characters differ in number")
                            for character, event in zip(characters, choices):
                                expect(event in ("D", "U", "N", "L", "H", "X"), step, f"cannot play the event {event}")
                                events[character].append((when, event))
                        for signal in signals:
                            for character in characters:
                                key = (signal, character)
                                expect(key not in table["waves"], form, f"{signal} has two waveforms {character}")
                                table["waves"][key] = events[character]
            else:
                raise ProtocolError(f"line {item.line}: cannot read {item.keyword()} in a waveform table")
        expect(table["period"], entry, f"table {table['name']} has no Period")
        for events in table["waves"].values():
            for when, _ in events:
                expect(0 <= when < table["period"], entry, f"an event of table {table['name']} is outside its period")
        self.tables[table["name"]] = table


# PLAYER
class Player:
    def __init__(self, protocol):
        self.protocol = protocol
        self.inputs = [name for name in protocol.order if protocol.signals[name] == "In"]
        self.outputs = [name for name in protocol.order if protocol.signals[name] == "Out"]
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}
        self.levels = ["x"] * len(self.inputs)
        self.now = 0
        self.emitted = 0
        self.lines = []
        self.cells = [[None] * len(chain["cells"]) for chain in protocol.chains]
        self.vectors = 0
        self.strobes = 0
        self.checks = 0

    def emit(self, when, kind, text):
        self.lines.append(f"{kind} {when - self.emitted} {text}")
        self.emitted = when

    def run(self):
        for pattern in self.protocol.bursts.get(self.protocol.exec_burst, []):
            if pattern not in self.protocol.patterns:
                raise ProtocolError(f"the burst names pattern {pattern}, which is not defined")
            self.block(self.protocol.patterns[pattern], {"state": {}, "table": None, "params": None}, False)
        if not self.vectors:
            raise ProtocolError("the PatternExec plays no vector")
        self.lines.append(f"E {self.now - self.emitted} end")

    def block(self, statements, context, shifting):
        for statement in statements:
            keyword = statement.keyword()
            if keyword == "Ann":
                continue
            if keyword == "W":
                name = statement.words[1].name()
                expect(name in self.protocol.tables, statement, f"no waveform table {name}")
                context["table"] = name
            elif keyword in ("C", "V"):
                self.assign(statement, context)
                if keyword == "V":
                    self.vector(statement, context, shifting)
            elif keyword == "Loop":
                expect(len(statement.words) == 2 and statement.words[1].text.isdigit(), statement, "cannot read Loop")
                for _ in range(int(statement.words[1].text)):
                    self.block(statement.block, context, shifting)
            elif keyword == "Shift":
                expect(context["params"] is not None, statement, "Shift outside a procedure")
                while any(position < len(data) for data, position in context["params"].values()):
                    before = sum(position for _, position in context["params"].values())
                    self.block(statement.block, context, True)
                    after = sum(position for _, position in context["params"].values())
                    expect(after > before, statement, "a Shift that uses no data")
            elif keyword == "Macro":
                name = statement.words[1].name()
                expect(name in self.protocol.macros and statement.block is None, statement, f"cannot play macro {name}")
                self.block(self.protocol.macros[name], context, shifting)
            elif keyword == "Call":
                self.call(statement, context)
            else:
                raise ProtocolError(f"line {statement.line}: cannot play {keyword}")

    def call(self, statement, context):
        name = statement.words[1].name()
        expect(name in self.protocol.procedures, statement, f"no procedure {name}")
        params = {}
        for item in statement.block or []:
            expect(len(item.words) >= 3 and item.words[1].text == "=", item, "cannot read the parameter")
            params[item.words[0].name()] = [self.data(item.words[2:], item), 0]
        # A procedure starts with no signal state and no table, and what it sets stays inside it.
        inner = {"state": {}, "table": None, "params": params, "shifted": False}
        self.block(self.protocol.procedures[name], inner, False)
        for key, (data, position) in params.items():
            expect(position == len(data), statement, f"{len(data) - position} characters of {key} were not used")
        if inner["shifted"]:
            self.cell_check()

    def data(self, words, statement):
        text = ""
        index = 0
        while index < len(words):
            word = words[index].text
            repeat = re.fullmatch(r"\\r(\d+)", word)
            if repeat:
                expect(index + 1 < len(words), statement, "\\r without data")
                text += words[index + 1].text * int(repeat.group(1))
                index += 2
            else:
                expect(re.fullmatch(r"[01NPLHX#]+", word), statement, f"cannot read the data {word}")
                text += word
                index += 1
        return text

    def assign(self, statement, context):
        for item in statement.block or []:
            if item.keyword() == "Ann":
                continue
            expect(len(item.words) >= 3 and item.words[1].text == "=", item, "cannot read the assignment")
            signals = self.protocol.resolve(item.words[0], item)
            values = self.data(item.words[2:], item)
            expect(len(values) == len(signals), item, f"{len(values)} values for {len(signals)} signals")
            group = item.words[0].name()
            for signal, value in zip(signals, values):
                if value == "#":
                    value = self.parameter(context, group, signal, item)
                context["state"][signal] = value

    def parameter(self, context, group, signal, item):
        params = context["params"] or {}
        key = group if group in params else signal
        expect(key in params, item, f"no data for {signal}")
        data, position = params[key]
        expect(position < len(data), item, f"the data of {key} ran out")
        params[key][1] += 1
        return data[position]

    def vector(self, statement, context, shifting):
        table = self.protocol.tables.get(context["table"])
        expect(table is not None, statement, "a vector before any W")
        events = []
        for signal in self.inputs + self.outputs:
            character = context["state"].get(signal)
            expect(character is not None, statement, f"{signal} has no value in this vector")
            wave = table["waves"].get((signal, character))
            expect(wave is not None, statement, f"table {table['name']} has no waveform {character} for {signal}")
            for when, event in wave:
                events.append((when, signal, event))

        # Strobes at an instant come before the drives of that instant.
        for when in sorted({when for when, _, _ in events}):
            expected = ["-"] * len(self.outputs)
            compared = False
            for at, signal, event in events:
                if at == when and event in ("L", "H"):
                    expect(signal in self.output_index, statement, f"{signal} is an input and cannot be strobed")
                    expected[self.output_index[signal]] = "0" if event == "L" else "1"
                    compared = True
            if compared:
                self.emit(self.now + when, "S", "".join(expected))
                self.strobes += 1
            changed = False
            for at, signal, event in events:
                if at == when and event in ("D", "U", "N"):
                    expect(signal in self.input_index, statement, f"{signal} is an output and cannot be driven")
                    self.levels[self.input_index[signal]] = {"D": "0", "U": "1", "N": "x"}[event]
                    changed = True
            if changed:
                self.emit(self.now + when, "D", "".join(self.levels))

        # CHAIN MODEL
        for chain, cells in zip(self.protocol.chains, self.cells):
            clock = context["state"][chain["ScanMasterClock"]]
            pulsed = any(event == "U" for _, event in table["waves"][(chain["ScanMasterClock"], clock)])
            if not pulsed:
                continue
            if shifting:
                value = context["state"][chain["ScanIn"]]
                incoming = int(value) if value in ("0", "1") else None
                for position in range(len(cells) - 1, -1, -1):
                    previous = incoming if position == 0 else cells[position - 1]
                    inverted = chain["cells"][position][1]
                    cells[position] = None if previous is None else previous ^ inverted
                context["shifted"] = True
            else:
                cells[:] = [None] * len(cells)
        self.now += table["period"]
        self.vectors += 1

    def cell_check(self):
        states = []
        for cells in self.cells:
            states += ["-" if value is None else str(value) for value in cells]
        self.emit(self.now, "C", "".join(states))
        self.checks += 1


def main():
    if len(sys.argv) != 3:
        print("scan_shift: FAIL, usage: stil_vectors.py PROTOCOL OUTPUT_FOLDER")
        sys.exit(1)
    source, folder = sys.argv[1], sys.argv[2]
    try:
        with open(source) as file:
            statements, _ = parse_block(tokenize(file.read()), 0, False)
        protocol = Protocol(statements)
        player = Player(protocol)
        player.run()
    except (OSError, ProtocolError) as error:
        print(f"scan_shift: FAIL, {source}: {error}")
        sys.exit(1)

    for name in player.inputs + player.outputs:
        if not re.fullmatch(r"\w+(\[\d+\])?", name):
            print(f"scan_shift: FAIL, {source}: signal {name} is not a port name")
            sys.exit(1)
    with open(f"{folder}/vectors.txt", "w") as file:
        file.write("\n".join(player.lines) + "\n")

    # BENCH CONNECTIONS
    # The kit's scan flop has only QN, so a cell holds the inverse of its output.
    cells = [(chain, name) for chain in protocol.chains for name, _ in chain["cells"]]
    with open(f"{folder}/protocol.svh", "w") as file:
        put = file.write
        put(f"localparam int INPUTS = {len(player.inputs)};\n")
        put(f"localparam int OUTPUTS = {len(player.outputs)};\n")
        put(f"localparam int SCAN_CELLS = {len(cells)};\n")
        put("logic [INPUTS-1:0] drive = 'x;\n")
        put("wire [OUTPUTS-1:0] observed;\n")
        put("wire [SCAN_CELLS-1:0] cell_state;\n")
        put("string output_name [OUTPUTS];\n")
        put("string cell_name [SCAN_CELLS];\n")
        for index, name in enumerate(player.inputs):
            put(f"assign {name} = drive[{index}];\n")
        for index, name in enumerate(player.outputs):
            put(f"assign observed[{index}] = {name};\n")
        for index, (_, name) in enumerate(cells):
            put(f"assign cell_state[{index}] = ~dut.\\{name} .QN;\n")
        put("initial begin\n")
        for index, name in enumerate(player.outputs):
            put(f'  output_name[{index}] = "{name}";\n')
        for index, (chain, name) in enumerate(cells):
            put(f'  cell_name[{index}] = "{name} (chain {chain["name"]})";\n')
        put("end\n")

    lengths = sorted({len(chain["cells"]) for chain in protocol.chains})
    print(f"scan_shift: {source} gives {len(protocol.chains)} chains of {' or '.join(map(str, lengths))} cells, "
          f"{player.vectors} vectors, {player.strobes} strobes and {player.checks} loads whose cells are checked")


if __name__ == "__main__":
    main()
