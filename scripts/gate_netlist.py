import os
import re
import shutil
import signal
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OWN_MODELS = sorted((ROOT / "tb" / "gate").glob("*.v"))

# Liberty groups that the flow reads at the slow corner, one file per group and threshold
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]


class GateError(Exception):
    pass


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise GateError(f"{name} not found on PATH")
    return path


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise GateError("FLOW_HOME is not set")
    directory = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise GateError(f"expected one {group} {threshold} SS Liberty file in {directory}, found {len(found)}")
            files.append(found[0])
    return files


# CELL MODELS
CLOCKED = re.compile(r"(?<=always @\(posedge )([A-Za-z0-9_]+)(\)\n\s+)([A-Za-z0-9_]+) <= ([A-Za-z0-9_]+);")


# Every cell with a Liberty function becomes a Verilog module. The clock gates
# have a state table that read_liberty cannot turn into logic, so they are left
# out here and come from tb/gate.
def generate_cells(work, timeout):
    yosys = need_tool("yosys")
    output = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files())
    script += f"write_verilog -noattr {output}\n"
    (work / "cells.ys").write_text(script)
    run([yosys, "-q", "-l", str(work / "cells.log"), "-s", str(work / "cells.ys")], work, timeout, "yosys")
    if not output.is_file():
        raise GateError("yosys wrote no cell models")

    # Icarus takes a rise to X as an edge, and the generated flops would then
    # load their next state. Such an edge, as from a clock gate with an unknown
    # enable, must leave the flop unknown wherever the next state differs.
    text, count = CLOCKED.subn(r"\1\2\3 <= \1 === 1'b1 || \3 === \4 ? \4 : 1'bx;", output.read_text())
    if count == 0:
        raise GateError("no flop found in the generated cell models")
    output.write_text(text)
    return output


MODULE_HEAD = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        heads = list(MODULE_HEAD.finditer(text))
        for number, head in enumerate(heads):
            body = text[head.end():heads[number + 1].start() if number + 1 < len(heads) else len(text)]
            pins = {}
            for declaration in DECLARATION.finditer(body):
                for name in declaration.group(2).split(","):
                    pins[name.strip()] = declaration.group(1)
            models[head.group(1)] = {"pins": pins, "unary": unary_function(body, pins),
                                     "clocked": "always @(posedge" in body}
    return models


# Gives ("buffer", input) or ("inverter", input) for a one-input, one-output
# cell whose model reduces to Y = A or Y = ~A.
def unary_function(body, pins):
    inputs = [name for name, direction in pins.items() if direction == "input"]
    outputs = [name for name, direction in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    assigns = {match.group(1): match.group(2).strip() for match in ASSIGN.finditer(body)}
    signal = outputs[0]
    inverted = False
    for _ in range(16):
        if signal == inputs[0]:
            return ("inverter" if inverted else "buffer", inputs[0])
        expression = assigns.get(signal)
        if expression is None:
            return None
        if expression.startswith("~"):
            inverted = not inverted
            expression = expression[1:].strip()
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", expression):
            return None
        signal = expression
    return None


# Cells with no pins at all (taps, fillers, decaps) have no Liberty function.
# An empty module is written for each such cell that the netlist places.
def physical_stubs(netlist, models, work):
    connected = {}
    for instance in netlist.instances:
        if instance.cell not in models:
            connected[instance.cell] = connected.get(instance.cell, False) or bool(instance.pins)
    empty = sorted(cell for cell, pins in connected.items() if not pins)
    unknown = sorted(cell for cell, pins in connected.items() if pins)
    if unknown:
        raise GateError("no model for " + ", ".join(unknown))
    output = work / "physical_cells.v"
    output.write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
    return output, empty


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.parent = {}

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left = self.root(left)
        right = self.root(right)
        if left != right:
            self.parent[left] = right

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]


def bit_name(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    try:
        return parse_netlist(Path(path).read_text())
    except (IndexError, ValueError) as error:
        raise GateError(f"netlist {path} could not be read ({type(error).__name__}: {error})")


def parse_netlist(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise GateError(f"netlist: expected '{value}' near '{' '.join(tokens[position - 3:position + 3])}'")
        position += 1

    def number():
        nonlocal position
        token = tokens[position]
        position += 1
        return int(token)

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            return constant_bits(token)
        if tokens[position] == "[":
            position += 1
            high = number()
            if tokens[position] == ":":
                position += 1
                low = number()
                expect("]")
                step = -1 if high >= low else 1
                return [bit_name(token, index) for index in range(high, low + step, step)]
            expect("]")
            return [bit_name(token, high)]
        return netlist.bits(token)

    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "module":
            if netlist.top is not None:
                raise GateError("netlist holds more than one module")
            netlist.top = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
        elif keyword == "endmodule":
            position += 1
        elif keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                position += 1
                msb = number()
                expect(":")
                lsb = number()
                expect("]")
            while True:
                name = tokens[position]
                position += 1
                if msb is not None:
                    netlist.vectors[name] = (msb, lsb)
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif keyword == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise GateError(f"netlist: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.join(target, source)
        else:
            cell = keyword
            name = tokens[position + 1]
            position += 2
            if name == "#":
                raise GateError(f"netlist: parameters on an instance of {cell}")
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] != ".":
                    raise GateError(f"netlist: {name} is connected by position")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                pins[pin] = expression()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances.append(Instance(cell, name, pins))
    if netlist.top is None:
        raise GateError("netlist holds no module")
    return netlist


# CONNECTIVITY
# Maps every net to its driver: ("port", name) for a top input, or
# (instance, pin) for a cell output.
def drivers(netlist, models):
    driven = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(name):
                driven[netlist.root(bit)] = ("port", bit)
    for instance in netlist.instances:
        directions = models[instance.cell]["pins"]
        for pin, bits in instance.pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if netlist.root(bit) in driven:
                        raise GateError(f"net {bit} has more than one driver")
                    driven[netlist.root(bit)] = (instance, pin)
    return driven


def single(instance, pin):
    bits = instance.pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


# SIMULATION
# Each tool runs in its own process group, so a time-out also ends the
# compiler stages that iverilog starts.
def run(command, work, timeout, label, log=None):
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise GateError(f"{label} timed out after {timeout} s")
    if log is not None:
        Path(log).write_text(stdout + stderr)
    if process.returncode != 0:
        lines = (stdout + stderr).strip().splitlines()
        shown = [line for line in lines if "error" in line.lower()][:3] or lines[-5:]
        raise GateError(f"{label} exited with {process.returncode}: " + " | ".join(shown))
    return stdout


def icarus(work, top, sources, plusargs, timeout, label):
    iverilog = need_tool("iverilog")
    vvp = need_tool("vvp")
    image = work / f"{top}.vvp"
    run([iverilog, "-g2012", "-o", str(image), "-s", top] + [str(source) for source in sources],
        work, timeout, f"{label} compile", work / f"{top}.compile.log")
    return run([vvp, "-n", str(image)] + plusargs, work, timeout, f"{label} simulation", work / f"{top}.log")
