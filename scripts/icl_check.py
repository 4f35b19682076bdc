#!/usr/bin/env python3
"""Checks the ring's ICL against a simulation of the top's RTL."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

TOP = 'ddmp_top'
ACCESS = ('read-only', 'read-write', 'write-update')


class IclError(Exception):
    pass


# LEXER

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<number>\d+'[bdh][0-9a-f_]+|\d+)
  | (?P<string>"[^"\n]*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_]*)
  | (?P<symbol>[{};:,\[\]=.])
""", re.VERBOSE | re.DOTALL | re.IGNORECASE)


@dataclass
class Token:
    kind: str
    text: str
    where: str


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        line = text.count('\n', 0, position) + 1
        if not match:
            raise IclError(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        if match.lastgroup != 'space':
            tokens.append(Token(match.lastgroup, match.group(), f'{path}:{line}'))
        position = match.end()
    return tokens


# SYNTAX

@dataclass
class Number:
    width: int
    value: int
    where: str


@dataclass
class Signal:
    instance: str
    name: str
    msb: int
    lsb: int
    where: str

    def text(self):
        name = f'{self.instance}.{self.name}' if self.instance else self.name
        if self.msb is None:
            return name
        return f'{name}[{self.msb}]' if self.msb == self.lsb else f'{name}[{self.msb}:{self.lsb}]'


@dataclass
class Port:
    kind: str
    name: str
    msb: int
    lsb: int
    source: list
    where: str

    @property
    def width(self):
        return self.msb - self.lsb + 1


@dataclass
class Register:
    name: str
    msb: int
    lsb: int
    where: str
    scan_in: Signal = None
    capture: list = None
    reset: Number = None
    access: str = None

    @property
    def width(self):
        return self.msb - self.lsb + 1


@dataclass
class Mux:
    name: str
    select: Signal
    branches: list
    where: str


@dataclass
class Instance:
    name: str
    module: str
    inputs: dict
    where: str


@dataclass
class Module:
    name: str
    where: str
    ports: dict = field(default_factory=dict)
    registers: dict = field(default_factory=dict)
    muxes: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)

    def names(self):
        return set(self.ports) | set(self.registers) | set(self.muxes) | set(self.instances)


PORT_KINDS = ('ScanInPort', 'ScanOutPort', 'SelectPort', 'CaptureEnPort', 'ShiftEnPort',
              'UpdateEnPort', 'ResetPort', 'TCKPort', 'DataInPort', 'DataOutPort')
INPUT_KINDS = ('ScanInPort', 'SelectPort', 'CaptureEnPort', 'ShiftEnPort', 'UpdateEnPort',
               'ResetPort', 'TCKPort', 'DataInPort')


def parse_number(token):
    text = token.text.lower().replace('_', '')
    if "'" not in text:
        return Number(None, int(text), token.where)
    width, rest = text.split("'")
    base = {'b': 2, 'd': 10, 'h': 16}[rest[0]]
    try:
        value = int(rest[1:], base)
    except ValueError:
        raise IclError(f'{token.where}: bad number {token.text}') from None
    width = int(width)
    if width < 1 or value >> width:
        raise IclError(f'{token.where}: {token.text} does not fit its width')
    return Number(width, value, token.where)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, kind=None, text=None):
        token = self.peek()
        if token is None:
            last = self.tokens[-1].where if self.tokens else 'input'
            raise IclError(f'{last}: unexpected end, expected {text or kind}')
        if (kind and token.kind != kind) or (text and token.text != text):
            raise IclError(f'{token.where}: expected {text or kind}, found {token.text!r}')
        self.position += 1
        return token

    def accept(self, text):
        token = self.peek()
        if token is not None and token.text == text:
            self.position += 1
            return True
        return False

    def integer(self):
        token = self.take('number')
        number = parse_number(token)
        if number.width is not None:
            raise IclError(f'{token.where}: expected a plain index, found {token.text}')
        return number.value

    def range(self):
        if not self.accept('['):
            return None, None
        where = self.peek().where if self.peek() else 'input'
        msb = self.integer()
        lsb = self.integer() if self.accept(':') else msb
        self.take(text=']')
        if msb < lsb:
            raise IclError(f'{where}: ranges run [msb:lsb]')
        return msb, lsb

    def signal(self):
        first = self.take('name')
        instance = None
        name = first.text
        if self.accept('.'):
            instance = name
            name = self.take('name').text
        msb, lsb = self.range()
        return Signal(instance, name, msb, lsb, first.where)

    def item(self):
        token = self.peek()
        if token is not None and token.kind == 'number':
            self.position += 1
            return parse_number(token)
        return self.signal()

    def concat(self):
        items = [self.item()]
        while self.accept(','):
            items.append(self.item())
        return items

    def files(self):
        modules = {}
        while self.peek() is not None:
            module = self.module()
            if module.name in modules:
                raise IclError(f'{module.where}: module {module.name} defined twice')
            modules[module.name] = module
        return modules

    def module(self):
        keyword = self.take('name', 'Module')
        module = Module(self.take('name').text, keyword.where)
        self.take(text='{')
        while not self.accept('}'):
            token = self.take('name')
            if token.text in PORT_KINDS:
                self.port(module, token)
            elif token.text == 'ScanRegister':
                self.scan_register(module, token)
            elif token.text == 'ScanMux':
                self.scan_mux(module, token)
            elif token.text == 'Instance':
                self.instance(module, token)
            else:
                raise IclError(f'{token.where}: {token.text} is not read by this check')
        return module

    def declare(self, module, name, where):
        if name in module.names():
            raise IclError(f'{where}: {name} declared twice in {module.name}')

    def port(self, module, keyword):
        name = self.take('name').text
        self.declare(module, name, keyword.where)
        msb, lsb = self.range()
        if msb is None:
            msb, lsb = 0, 0
        port = Port(keyword.text, name, msb, lsb, None, keyword.where)
        if self.accept('{'):
            while not self.accept('}'):
                item = self.take('name')
                if item.text == 'Source' and keyword.text in ('ScanOutPort', 'DataOutPort'):
                    port.source = self.concat()
                elif item.text == 'ActivePolarity' and keyword.text == 'ResetPort':
                    polarity = parse_number(self.take('number'))
                    if polarity.value not in (0, 1):
                        raise IclError(f'{item.where}: ActivePolarity must be 0 or 1')
                else:
                    raise IclError(f'{item.where}: {item.text} is not read in a {keyword.text}')
                self.take(text=';')
        else:
            self.take(text=';')
        if keyword.text == 'ScanOutPort' and port.source is None:
            raise IclError(f'{keyword.where}: ScanOutPort {name} has no Source')
        module.ports[name] = port

    def scan_register(self, module, keyword):
        name = self.take('name').text
        self.declare(module, name, keyword.where)
        msb, lsb = self.range()
        if msb is None:
            msb, lsb = 0, 0
        if lsb != 0 or msb < 0:
            raise IclError(f'{keyword.where}: register {name} must be numbered [n:0]')
        register = Register(name, msb, lsb, keyword.where)
        self.take(text='{')
        while not self.accept('}'):
            item = self.take('name')
            if item.text == 'ScanInSource':
                register.scan_in = self.signal()
            elif item.text == 'CaptureSource':
                register.capture = self.concat()
            elif item.text == 'ResetValue':
                register.reset = parse_number(self.take('number'))
            elif item.text == 'Attribute':
                attribute = self.take('name')
                self.take(text='=')
                value = self.take('string').text.strip('"')
                if attribute.text != 'access' or value not in ACCESS:
                    raise IclError(f'{attribute.where}: attribute {attribute.text} = "{value}" is not read by this check')
                register.access = value
            else:
                raise IclError(f'{item.where}: {item.text} is not read in a ScanRegister')
            self.take(text=';')
        for part, label in ((register.scan_in, 'ScanInSource'), (register.capture, 'CaptureSource'),
                            (register.reset, 'ResetValue')):
            if part is None:
                raise IclError(f'{keyword.where}: register {name} has no {label}')
        module.registers[name] = register

    def scan_mux(self, module, keyword):
        name = self.take('name').text
        self.declare(module, name, keyword.where)
        self.take('name', 'SelectedBy')
        select = self.signal()
        branches = []
        self.take(text='{')
        while not self.accept('}'):
            value = parse_number(self.take('number'))
            self.take(text=':')
            branches.append((value, self.signal()))
            self.take(text=';')
        module.muxes[name] = Mux(name, select, branches, keyword.where)

    def instance(self, module, keyword):
        name = self.take('name').text
        self.declare(module, name, keyword.where)
        self.take('name', 'Of')
        instance = Instance(name, self.take('name').text, {}, keyword.where)
        if self.accept('{'):
            while not self.accept('}'):
                self.take('name', 'InputPort')
                port = self.take('name')
                if port.text in instance.inputs:
                    raise IclError(f'{port.where}: {port.text} connected twice')
                self.take(text='=')
                instance.inputs[port.text] = self.concat()
                self.take(text=';')
        else:
            self.take(text=';')
        module.instances[name] = instance


def read_icl(paths):
    tokens = []
    for path in paths:
        tokens += tokenize(Path(path).read_text(), path)
    return Parser(tokens).files()


# ELABORATION
# The network is flattened from the top module. A register's full name is its
# instance path and name (u_part0.records_sent). Registers that select a mux
# or are writable have an update stage; named as a data source, a register
# stands for that stage.

@dataclass
class Scope:
    path: str
    module: Module
    parent: 'Scope'
    instance: Instance

    def full(self, name):
        return f'{self.path}{name}'


@dataclass
class Cell:
    name: str
    scope: Scope
    register: Register
    has_update: bool
    is_sib: bool
    order: int
    shift: list = None
    update: list = None


class Network:
    def __init__(self, modules, top=TOP):
        if top not in modules:
            raise IclError(f'no module {top}')
        self.modules = modules
        self.cells = {}
        self.scopes = {}
        self.top = Scope('', modules[top], None, None)
        self.check_modules()
        self.elaborate(self.top, [top])
        self.reset()
        self.check_sources()
        ports = self.top.module.ports
        if 'ring_si' not in ports or ports['ring_si'].kind != 'ScanInPort' \
                or 'ring_so' not in ports or ports['ring_so'].kind != 'ScanOutPort':
            raise IclError(f'{top} needs the scan ports ring_si and ring_so')

    # Structure of each module, before the tree is built
    def check_modules(self):
        for module in self.modules.values():
            selectors = {mux.select.name for mux in module.muxes.values() if mux.select.instance is None}
            for register in module.registers.values():
                if register.name in selectors:
                    if register.access is not None:
                        raise IclError(f'{register.where}: SIB register {register.name} takes no access attribute')
                elif register.access is None:
                    raise IclError(f'{register.where}: data register {register.name} has no access attribute')
                if register.reset.width is not None and register.reset.width != register.width:
                    raise IclError(f'{register.where}: ResetValue of {register.name} is {register.reset.width} '
                                   f'bits wide, the register {register.width}')
                if register.reset.value >> register.width:
                    raise IclError(f'{register.where}: ResetValue of {register.name} does not fit')
                own = [item for item in register.capture
                       if isinstance(item, Signal) and item.instance is None and item.name == register.name]
                if register.access == 'read-only' and own:
                    raise IclError(f'{register.where}: read-only {register.name} cannot capture its own update stage')
                if register.access in ('read-write', 'write-update') and not (
                        len(register.capture) == 1 and own and own[0].msb is None):
                    raise IclError(f'{register.where}: writable {register.name} must capture its own update stage')
            for instance in module.instances.values():
                child = self.modules.get(instance.module)
                if child is None:
                    raise IclError(f'{instance.where}: no module {instance.module}')
                for port in instance.inputs:
                    if port not in child.ports or child.ports[port].kind not in INPUT_KINDS:
                        raise IclError(f'{instance.where}: {instance.module} has no input port {port}')

    def elaborate(self, scope, stack):
        self.scopes[scope.path] = scope
        module = scope.module
        for register in module.registers.values():
            selects = any(mux.select.instance is None and mux.select.name == register.name
                          for mux in module.muxes.values())
            self.cells[scope.full(register.name)] = Cell(
                scope.full(register.name), scope, register,
                selects or register.access in ('read-write', 'write-update'), selects, len(self.cells))
        for instance in module.instances.values():
            if instance.module in stack:
                raise IclError(f'{instance.where}: {instance.module} instantiates itself')
            child = Scope(f'{scope.path}{instance.name}.', self.modules[instance.module], scope, instance)
            self.elaborate(child, stack + [instance.module])

    # Every data source resolves, with the right width
    def check_sources(self):
        for scope in self.scopes.values():
            module = scope.module
            for register in module.registers.values():
                value = self.data(scope, register.capture)
                if len(value) != register.width:
                    raise IclError(f'{register.where}: CaptureSource of {register.name} is {len(value)} bits '
                                   f'wide, the register {register.width}')
            for port in module.ports.values():
                if port.kind == 'DataOutPort' and port.source is not None:
                    value = self.data(scope, port.source)
                    if len(value) != port.width:
                        raise IclError(f'{port.where}: Source of {port.name} is {len(value)} bits wide, '
                                       f'the port {port.width}')
            for mux in module.muxes.values():
                select = self.data(scope, [mux.select])
                for value, _ in mux.branches:
                    if value.width is not None and value.width != len(select):
                        raise IclError(f'{mux.where}: branch {value.value} of {mux.name} is not '
                                       f'{len(select)} bits wide')
            if scope.instance is not None:
                for name, items in scope.instance.inputs.items():
                    port = module.ports[name]
                    if port.kind == 'DataInPort':
                        value = self.data(scope.parent, items)
                        if len(value) != port.width:
                            raise IclError(f'{scope.instance.where}: {name} of {scope.instance.name} gets '
                                           f'{len(value)} bits, the port is {port.width}')

    # DATA VALUES
    # Bits are listed from the least significant; None is a value that the
    # ICL does not give (an instrument's output).
    def data(self, scope, items):
        bits = []
        for item in reversed(items):
            if isinstance(item, Number):
                if item.width is None:
                    raise IclError(f'{item.where}: a data source needs a sized number')
                bits += [(item.value >> i) & 1 for i in range(item.width)]
            else:
                bits += self.data_signal(scope, item)
        return bits

    def select_bits(self, signal, bits, msb, lsb):
        if signal.msb is None:
            return bits
        if not (lsb <= signal.lsb <= signal.msb <= msb):
            raise IclError(f'{signal.where}: {signal.text()} is out of range')
        return bits[signal.lsb - lsb:signal.msb - lsb + 1]

    def data_signal(self, scope, signal):
        module = scope.module
        if signal.instance is None:
            if signal.name in module.registers:
                cell = self.cells[scope.full(signal.name)]
                if not cell.has_update:
                    raise IclError(f'{signal.where}: {signal.name} is read-only and has no update stage to read')
                register = cell.register
                return self.select_bits(signal, cell.update, register.msb, register.lsb)
            port = module.ports.get(signal.name)
            if port is not None and port.kind == 'DataInPort':
                if scope.instance is None or signal.name not in scope.instance.inputs:
                    bits = [None] * port.width
                else:
                    bits = self.data(scope.parent, scope.instance.inputs[signal.name])
                return self.select_bits(signal, bits, port.msb, port.lsb)
            raise IclError(f'{signal.where}: {signal.text()} is not a data signal of {module.name}')
        instance = module.instances.get(signal.instance)
        if instance is None:
            raise IclError(f'{signal.where}: no instance {signal.instance} in {module.name}')
        child = self.scopes[f'{scope.path}{instance.name}.']
        port = child.module.ports.get(signal.name)
        if port is None or port.kind != 'DataOutPort':
            raise IclError(f'{signal.where}: {instance.module} has no DataOutPort {signal.name}')
        bits = [None] * port.width if port.source is None else self.data(child, port.source)
        return self.select_bits(signal, bits, port.msb, port.lsb)

    # SCAN PATH
    # Each step returns the cell bit that drives a scan signal, or None at the
    # top's ring_si.
    def scan_driver(self, scope, signal, depth=0):
        if depth > 1000:
            raise IclError(f'{signal.where}: scan connections loop')
        module = scope.module
        if signal.instance is None:
            if signal.name in module.registers:
                register = module.registers[signal.name]
                index = signal.lsb if signal.msb is not None else 0
                if signal.msb is not None and signal.msb != signal.lsb or index != register.lsb:
                    raise IclError(f'{signal.where}: a scan source is the last bit of a register, '
                                   f'{signal.name}[{register.lsb}]')
                return scope.full(signal.name), index
            if signal.name in module.muxes:
                mux = module.muxes[signal.name]
                select = self.data(scope, [mux.select])
                if None in select:
                    raise IclError(f'{mux.where}: select of {mux.name} is unknown')
                value = sum(bit << i for i, bit in enumerate(select))
                chosen = [branch for number, branch in mux.branches if number.value == value]
                if len(chosen) != 1:
                    raise IclError(f'{mux.where}: {mux.name} has no single branch for {value}')
                return self.scan_driver(scope, chosen[0], depth + 1)
            port = module.ports.get(signal.name)
            if port is not None and port.kind == 'ScanInPort':
                if scope.instance is None:
                    return None
                items = scope.instance.inputs.get(signal.name)
                if items is None or len(items) != 1 or not isinstance(items[0], Signal):
                    raise IclError(f'{scope.instance.where}: scan input {signal.name} of '
                                   f'{scope.instance.name} needs one signal')
                return self.scan_driver(scope.parent, items[0], depth + 1)
            raise IclError(f'{signal.where}: {signal.text()} is not a scan signal of {module.name}')
        instance = module.instances.get(signal.instance)
        if instance is None:
            raise IclError(f'{signal.where}: no instance {signal.instance} in {module.name}')
        child = self.scopes[f'{scope.path}{instance.name}.']
        port = child.module.ports.get(signal.name)
        if port is None or port.kind != 'ScanOutPort':
            raise IclError(f'{signal.where}: {instance.module} has no ScanOutPort {signal.name}')
        if len(port.source) != 1 or not isinstance(port.source[0], Signal):
            raise IclError(f'{port.where}: ScanOutPort {port.name} needs one signal')
        return self.scan_driver(child, port.source[0], depth + 1)

    def path(self):
        """Active path as (cell, bit) pairs, from the bit at ring_so to the one after ring_si."""
        bits = []
        port = self.top.module.ports['ring_so']
        driver = self.scan_driver(self.top, port.source[0])
        while driver is not None:
            if len(bits) > len(self.cells) * 1024:
                raise IclError('the active path does not reach ring_si')
            bits.append(driver)
            name, index = driver
            cell = self.cells[name]
            if index < cell.register.msb:
                driver = (name, index + 1)
            else:
                driver = self.scan_driver(cell.scope, cell.register.scan_in)
        if len(set(bits)) != len(bits):
            raise IclError('the active path passes a register bit twice')
        return bits

    # OPERATIONS
    def reset(self):
        for cell in self.cells.values():
            register = cell.register
            cell.shift = [(register.reset.value >> i) & 1 for i in range(register.width)]
            cell.update = list(cell.shift) if cell.has_update else None

    def active(self):
        return [self.cells[name] for name in dict.fromkeys(name for name, _ in self.path())]

    def capture(self):
        values = {cell.name: self.data(cell.scope, cell.register.capture) for cell in self.active()}
        for name, value in values.items():
            self.cells[name].shift = value

    def update(self):
        for cell in self.active():
            if cell.has_update:
                cell.update = list(cell.shift)

    def shift(self, bits_in):
        path = self.path()
        values = [self.cells[name].shift[index] for name, index in path]
        out = []
        for bit in bits_in:
            out.append(values[0])
            values = values[1:] + [bit]
        for (name, index), value in zip(path, values):
            self.cells[name].shift[index] = value
        return out


# PLAN
# Operations in the order the testbench plays them. A shift lists the bits
# going in, first one first, and what ring_so should show before each shift.
# After as many shifts as the path is long, the first bit in is at ring_so.

@dataclass
class Step:
    operation: str
    bits: str = ''
    flush: int = 0
    limit: int = 0
    expected: list = None
    owners: list = None
    label: str = ''
    kind: str = ''

    def line(self):
        if self.operation == 'shift':
            return f'shift {self.bits}'
        if self.operation == 'length':
            return f'length {self.flush} {self.limit}'
        return self.operation


def bit_text(bits):
    return ''.join('x' if bit is None else str(bit) for bit in bits)


def build_plan(network):
    steps = []
    total = sum(cell.register.width for cell in network.cells.values())
    flush = total + 8
    limit = 2 * total + 64

    def length(label):
        expected = len(network.path())
        network.shift([0] * flush + [1] + [0] * (expected - 1))
        steps.append(Step('length', flush=flush, limit=limit, expected=expected, label=label))

    def read(bits_in, kind, label, fresh=()):
        path = network.path()
        out = network.shift(bits_in)
        owners = [(name, index, name in fresh) for name, index in path]
        steps.append(Step('shift', bits=''.join(str(bit) for bit in bits_in), expected=out[:len(path)],
                          owners=owners, label=label, kind=kind))

    def vector(opened, written):
        # SIB cells to the wanted state, writable registers to their update stage
        # or the written value, read-only cells to ones
        path = network.path()
        wanted = []
        for name, index in path:
            cell = network.cells[name]
            if cell.is_sib:
                wanted.append(1 if name in opened else 0)
            elif name in written:
                wanted.append(written[name][index])
            elif cell.has_update:
                wanted.append(cell.update[index])
            else:
                wanted.append(1)
        return wanted

    network.reset()
    steps.append(Step('reset'))
    order = [name for name, _ in reversed(network.path())]
    if not order or any(not network.cells[name].is_sib for name in order):
        raise IclError('with every SIB closed the path must hold SIB cells only')
    length('every SIB closed')
    network.capture()
    steps.append(Step('capture'))
    read([0] * len(network.path()), 'capture', 'SIB cells captured after reset', fresh=set(order))

    # Open the SIBs one by one in path order. A new segment shows its shift
    # stages at reset, then through a capture its update stages at reset (or
    # its constants), before any update reaches it; then the length is measured.
    opened = []
    for name in order:
        before = {cell.name for cell in network.active()}
        opened.append(name)
        read(vector(opened, {}), 'shift', f'opening {name}')
        network.update()
        steps.append(Step('update'))
        fresh = {cell.name for cell in network.active()} - before
        read([0] * len(network.path()), 'reset', f'shift stages after opening {name}', fresh)
        network.capture()
        steps.append(Step('capture'))
        read([0] * len(network.path()), 'capture', f'capture after opening {name}', fresh)
        length(f'open up to {name}')

    missing = set(network.cells) - {cell.name for cell in network.active()}
    if missing:
        raise IclError(f'with every SIB open the path misses {", ".join(sorted(missing))}')

    # The inverse of each writable register's reset value, written and read back
    written = {}
    for cell in network.cells.values():
        if cell.has_update and not cell.is_sib:
            mask = (1 << cell.register.width) - 1
            inverse = ~cell.register.reset.value & mask
            written[cell.name] = [(inverse >> i) & 1 for i in range(cell.register.width)]
    read(vector(opened, written), 'shift', 'writing')
    network.update()
    steps.append(Step('update'))
    network.capture()
    steps.append(Step('capture'))
    everything = {cell.name for cell in network.active()}
    read([0] * len(network.path()), 'readback', 'written values captured', everything)

    # Every SIB closed again
    read(vector([], {}), 'shift', 'closing every SIB')
    network.update()
    steps.append(Step('update'))
    length('every SIB closed again')
    steps.append(Step('end'))
    return steps


def plan_text(steps):
    return ''.join(step.line() + '\n' for step in steps)


def register_table(network):
    """Every register by segment, with the bits it holds there, as the ICL gives them."""
    network.reset()
    for cell in network.cells.values():
        if cell.is_sib:
            cell.update = [1]
    rows = {}
    segment, offset = None, 0
    for name, index in network.path():
        cell = network.cells[name]
        if cell.is_sib:
            segment, offset = name, 0
            continue
        rows.setdefault(name, [segment, offset, offset])[2] = offset
        offset += 1
    network.reset()
    lines = [f'{"segment":24} {"bits":>9}  {"register":28} {"access":12} {"reset":>12}  capture source']
    for name, (segment, low, high) in rows.items():
        register = network.cells[name].register
        if register.access == 'read-only':
            source = ', '.join(f"{item.width}'h{item.value:x}" if isinstance(item, Number) else item.text()
                               for item in register.capture)
        else:
            source = 'its update stage'

        lines.append(f'{segment:24} {f"[{high}:{low}]":>9}  {name:28} {register.access:12} '
                     f'{hex(register.reset.value):>12}  {source}')
    return ''.join(line + '\n' for line in lines)


# COMPARISON

def read_result(path, steps):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise IclError(f'no result: {error}') from None
    answers = [step for step in steps if step.operation in ('shift', 'length')]
    if not lines or lines[-1] != 'end':
        raise IclError(f'{path}: the run did not reach the end of the plan')
    if len(lines) - 1 != len(answers):
        raise IclError(f'{path}: {len(lines) - 1} answers for {len(answers)} operations')
    results = []
    for number, (line, step) in enumerate(zip(lines, answers), 1):
        words = line.split()
        if step.operation == 'length' and len(words) == 2 and words[0] == 'length' \
                and re.fullmatch(r'-?\d+', words[1]):
            results.append(int(words[1]))
        elif step.operation == 'shift' and len(words) == 2 and words[0] == 'read' \
                and re.fullmatch(r'[01xX]+', words[1]) and len(words[1]) == len(step.bits):
            results.append([None if char in 'xX' else int(char) for char in words[1]])
        else:
            raise IclError(f'{path}:{number}: cannot read {line!r} as the answer to {step.operation}')
    return results


def register_value(bits):
    if any(bit is None for bit in bits):
        return bit_text(reversed(bits))
    return hex(sum(bit << i for i, bit in enumerate(bits)))


KINDS = {'reset': 'shift stage at reset', 'capture': 'capture after reset',
         'readback': 'written value read back', 'shift': 'path contents'}


def compare(network, steps, results):
    answered = [(step, result) for step, result in zip(
        [step for step in steps if step.operation in ('shift', 'length')], results)]
    failures = 0
    print('Path lengths')
    print(f'  {"SIB setting":40} {"ICL":>6} {"RTL":>6}')
    for step, result in answered:
        if step.operation == 'length':
            verdict = 'ok' if result == step.expected else 'MISMATCH'
            failures += verdict != 'ok'
            shown = result if result >= 0 else 'none'
            print(f'  {step.label:40} {step.expected:6} {shown:>6}  {verdict}')

    # Expected and seen bits of each register, for every read of it. A read
    # counts for its kind only for the registers it was made for.
    table = {}
    for step, result in answered:
        if step.operation != 'shift':
            continue
        for (name, index, fresh), expected, seen in zip(step.owners, step.expected, result):
            kind = step.kind if fresh else 'shift'
            expect, got = table.setdefault((name, kind), {}).setdefault(step.label, ({}, {}))
            expect[index] = expected
            got[index] = seen

    print()
    print('Registers')
    compared = dict.fromkeys(KINDS, 0)
    unknown = dict.fromkeys(KINDS, 0)
    wrong = dict.fromkeys(KINDS, 0)
    for (name, kind), reads in sorted(table.items(), key=lambda item: (network.cells[item[0][0]].order, item[0][1])):
        width = network.cells[name].register.width
        for label, (expected, seen) in reads.items():
            known = [i for i in range(width) if expected.get(i) is not None]
            if not known:
                unknown[kind] += 1
                continue
            compared[kind] += 1
            if all(seen.get(i) == expected[i] for i in known):
                continue
            wrong[kind] += 1
            # a misplaced path repeats its faults in every later read
            if kind != 'shift' or wrong[kind] <= 10:
                want = register_value([expected.get(i) for i in range(width)])
                got = register_value([seen.get(i) for i in range(width)])
                print(f'  MISMATCH {KINDS[kind]}: {name}[{width - 1}:0] ICL {want}, RTL {got} ({label})')
    for kind, text in KINDS.items():
        print(f'  {text:26} {compared[kind]:4} compared, {wrong[kind]:3} wrong, '
              f'{unknown[kind]:3} not given by the ICL')
    failures += sum(wrong.values())
    for kind in ('reset', 'capture', 'readback'):
        if compared[kind] == 0:
            print(f'  no register compared for {KINDS[kind]}')
            failures += 1
    return failures


# FAULTY COPIES

def module_span(text, module):
    match = re.search(r'\bModule\s+' + re.escape(module) + r'\s*\{', text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        depth += {'{': 1, '}': -1}.get(text[position], 0)
        if depth == 0:
            return match.start(), position + 1
    raise IclError(f'module {module} is not closed')


def fault_copy(paths, out, target, width=None, reset=None):
    """Copy of the ICL with one register (MODULE.REGISTER) changed; its sized
    constants follow a new width."""
    module, register = target.split('.')
    out.mkdir(parents=True, exist_ok=True)
    changed = 0
    pattern = re.compile(r'(ScanRegister\s+' + re.escape(register) + r')(\[\d+:0\])?(\s*\{.*?\})', re.DOTALL)

    def edit(match):
        nonlocal changed
        changed += 1
        body = match.group(3)
        old = re.search(r"ResetValue\s+(\d+)'d(\d+)", body)
        if not old:
            raise IclError(f'{target}: the copy needs a decimal ResetValue')
        bits = width if width is not None else int(old.group(1))
        value = reset if reset is not None else int(old.group(2))
        body = body[:old.start()] + f"ResetValue {bits}'d{value}" + body[old.end():]
        body = re.sub(r"CaptureSource\s+\d+'d(\d+)", lambda constant: f"CaptureSource {bits}'d{constant.group(1)}", body)
        size = f'[{bits - 1}:0]' if bits > 1 else ''
        return match.group(1) + size + body

    for path in paths:
        text = Path(path).read_text()
        span = module_span(text, module)
        if span is not None:
            start, end = span
            text = text[:start] + pattern.sub(edit, text[start:end]) + text[end:]
        (out / Path(path).name).write_text(text)
    if changed != 1:
        raise IclError(f'register {target} found {changed} times, expected once')


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('command', choices=('plan', 'compare', 'fault'),
                        help='plan: write the ring plan for the testbench; compare: compare its result; '
                             'fault: write a copy of the ICL with one register changed')
    parser.add_argument('icl', nargs='+', type=Path)
    parser.add_argument('--out', type=Path, required=True, help='folder of the plan and the result')
    parser.add_argument('--register', help='fault: MODULE.REGISTER to change')
    parser.add_argument('--width', type=int, help='fault: new width')
    parser.add_argument('--reset', type=int, help='fault: new reset value')
    args = parser.parse_args()
    if args.command == 'fault' and (args.register is None or args.register.count('.') != 1
                                    or (args.width is None and args.reset is None)):
        parser.error('fault needs --register MODULE.REGISTER and --width or --reset')

    try:
        if args.command == 'fault':
            fault_copy(args.icl, args.out, args.register, args.width, args.reset)
            Network(read_icl(sorted(args.out.glob('*.icl'))))
            print(f'copy in {args.out}: {args.register} width {args.width}, reset {args.reset}')
            return 0

        network = Network(read_icl(args.icl))
        steps = build_plan(network)
        plan = args.out / 'plan.txt'
        if args.command == 'plan':
            args.out.mkdir(parents=True, exist_ok=True)
            plan.write_text(plan_text(steps))
            (args.out / 'registers.txt').write_text(register_table(network))
            shifts = sum(len(step.bits) + step.flush for step in steps)
            print(f'plan: {len(network.cells)} registers, {len(steps)} operations, about {shifts} shifts')
            return 0

        if not plan.is_file() or plan.read_text() != plan_text(steps):
            raise IclError(f'{plan} is missing or was not written from this ICL')
        results = read_result(args.out / 'result.txt', steps)
        failures = compare(network, steps, results)
    except IclError as error:
        print(f'ICL ERROR {error}')
        print('ICL FAIL')
        return 1
    print()
    print('ICL FAIL' if failures else 'ICL PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
