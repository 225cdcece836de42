from kit import CheckError


class Design:
    """A linked netlist over one or more modules, walked backwards from a net towards its source."""

    def __init__(self, modules, library, top=None):
        self.modules = modules
        self.library = library
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if top is None:
            if len(tops) != 1:
                raise CheckError(f"cannot tell the top module among {', '.join(sorted(tops))}")
            top = tops[0]
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.sources = {}
        for name in sorted(self.cells_of_design()):
            if name not in library.cells:
                raise CheckError(f"no Liberty cell for {name}")

    def cells_of_design(self):
        return {instance.cell for module in self.modules.values() for instance in module.instances
                if instance.cell not in self.modules}

    def source_map(self, module):
        if module.name in self.sources:
            return self.sources[module.name]
        found = {}
        for port in module.ports:
            if module.directions.get(port) in ("input", "inout"):
                for index, bit in enumerate(module.bits(port)):
                    found[bit] = ("port", port, index)
        for left, right in module.assigns:
            found[left] = ("assign", right)
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is not None:
                for pin in child.ports:
                    if child.directions.get(pin) != "output":
                        continue
                    bits = instance.pins.get(pin, [])
                    if bits and len(bits) != len(child.bits(pin)):
                        raise CheckError(f"{module.name}/{instance.name}: pin {pin} has {len(bits)} bits, "
                                         f"{child.name} declares {len(child.bits(pin))}")
                    for index, net in enumerate(bits):
                        found[net] = ("module", instance, pin, index)
                continue
            cell = self.library.cells[instance.cell]
            for pin in cell.outputs:
                for net in instance.pins.get(pin, []):
                    found[net] = ("cell", instance, pin)
        self.sources[module.name] = found
        return found

    def leaves(self, module=None, path=()):
        module = module or self.top
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is not None:
                yield from self.leaves(child, path + (instance.name,))
            else:
                yield "/".join(path + (instance.name,)), instance

    def walk(self, net, step, stack=None, limit=200000):
        """Follow a net back through assigns and hierarchy. step(stack, instance, cell, pin) returns the input pin
        to go on from, or None to stop there; the walk ends at a top-level input port."""
        stack = list(stack or [(self.top, None)])
        for _ in range(limit):
            module = stack[-1][0]
            if net in ("0", "1", "x"):
                raise CheckError(f"reaches the constant {net} in {path_of(stack) or module.name}")
            source = self.source_map(module).get(net)
            if source is None:
                raise CheckError(f"net {path_of(stack, net)} has no driver")
            kind = source[0]
            if kind == "port":
                _, port, index = source
                if len(stack) == 1:
                    return port, index
                child, instance = stack.pop()
                bits = instance.pins.get(port, [])
                if len(bits) != len(child.bits(port)):
                    raise CheckError(f"{path_of(stack, instance.name)}: pin {port} is not fully connected")
                net = bits[index]
            elif kind == "assign":
                net = source[1]
            elif kind == "module":
                _, instance, pin, index = source
                child = self.modules[instance.cell]
                stack.append((child, instance))
                net = child.bits(pin)[index]
            else:
                _, instance, pin = source
                cell = self.library.cells[instance.cell]
                following = step(stack, instance, cell, pin)
                if following is None:
                    return None
                bits = instance.pins.get(following, [])
                if len(bits) != 1:
                    raise CheckError(f"{path_of(stack, instance.name)}/{following} is not connected")
                net = bits[0]
        raise CheckError(f"no end after {limit} steps from {net}: a loop")

    def clock_of(self, stack, instance, pin, memo):
        """The top-level port that clocks a pin, and whether it arrives inverted."""
        parity = [0]

        def step(stack, instance, cell, pin):
            source = cell.output_source(pin)
            if source is None or source[0] == "state":
                raise CheckError(f"the clock of {path_of(stack, instance.name)} passes through {cell.name}/{pin}")
            parity[0] ^= source[2]
            return source[1]

        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{path_of(stack, instance.name)}/{pin} is not connected")
        key = (tuple(id(frame[1]) for frame in stack), bits[0])
        if key not in memo:
            port, index = self.walk(bits[0], step, stack)
            memo[key] = (self.top.bits(port)[index], parity[0])
        return memo[key]


def path_of(stack, name=None):
    parts = [frame[1].name for frame in stack[1:]]
    if name is not None:
        parts.append(name)
    return "/".join(parts)
