"""Net bits of a flat pyosys module, with the wires that connections and buffers join taken
as one net (scripts/loop_ungate.py, scripts/loop_step.py)."""


def key(bit):
    """a hashable name of one net bit, or of a constant"""
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class Nets:
    """the module's net bits, with the wires that its connections join taken as one"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections_:
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(key(a), key(b))
        # flatten leaves buffer cells where ports were, and they join nets too
        for cell in module.cells_.values():
            if cell.type.str() in ("$buf", "$_BUF_"):
                ports = {name.str(): signal for name, signal in cell.connections_.items()}
                for a, b in zip(ports["\\Y"].to_sigbit_vector(), ports["\\A"].to_sigbit_vector()):
                    self.join(key(a), key(b))

    def find(self, item):
        root = item
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(item, item) != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a constant stays the name of its net
            if b[0] == "const":
                a, b = b, a
            self.parent[b] = a

    def __call__(self, signal):
        return [self.find(key(bit)) for bit in signal.to_sigbit_vector()]
