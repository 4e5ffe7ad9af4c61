# Gate-level Verilog and LEF readers for the project's own checks

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_lef_pins(paths):
    """Return {master: {pin: direction}} from LEF files, bus bits under their base name too."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters.setdefault(master, {})
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1].rstrip(";").upper()
                    masters[master][pin] = direction
                    masters[master][pin.split("[")[0]] = direction
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Netlist:
    """Flat gate-level netlist of one module: instances, pins and nets."""

    def __init__(self, path, top):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.instances = {}
        self.assigns = []
        self.ports = {}
        position = 0
        inside = False
        while position < len(stream):
            word = stream[position]
            if word == "module":
                inside = stream[position + 1] == top
                position = self._skip_to(stream, position, ";") + 1
                continue
            if not inside:
                position += 1
                continue
            if word == "endmodule":
                inside = False
                position += 1
                continue
            if word in ("input", "output", "inout", "wire"):
                end = self._skip_to(stream, position, ";")
                if word != "wire":
                    for name in stream[position + 1:end]:
                        if name not in ("[", "]", ":", ",") and not name.isdigit():
                            self.ports[name] = word
                position = end + 1
                continue
            if word == "assign":
                end = self._skip_to(stream, position, ";")
                equal = stream.index("=", position)
                self.assigns.append((self._net(stream[position + 1:equal]), self._net(stream[equal + 1:end])))
                position = end + 1
                continue
            master = word
            name = stream[position + 1]
            position += 2
            if stream[position] != "(":
                position = self._skip_to(stream, position, ";") + 1
                continue
            pins = {}
            position += 1
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    close = self._match(stream, position + 2)
                    pins[pin] = self._nets(stream[position + 3:close])
                    position = close + 1
                else:
                    position += 1
            self.instances[name] = (master, pins)
            position = self._skip_to(stream, position, ";") + 1

    @staticmethod
    def _skip_to(stream, position, token):
        while stream[position] != token:
            position += 1
        return position

    @staticmethod
    def _match(stream, position):
        depth = 0
        while True:
            if stream[position] == "(":
                depth += 1
            elif stream[position] == ")":
                depth -= 1
                if depth == 0:
                    return position
            position += 1

    @staticmethod
    def _net(words):
        return "".join(words)

    @classmethod
    def _nets(cls, words):
        # Split a concatenation into its nets, most significant first
        if words[:1] != ["{"]:
            return [cls._net(words)]
        nets = []
        current = []
        for word in words[1:-1]:
            if word == ",":
                nets.append(cls._net(current))
                current = []
            else:
                current.append(word)
        nets.append(cls._net(current))
        return nets
