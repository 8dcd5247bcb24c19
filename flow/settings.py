"""Access to flow/settings.tcl from Python scripts run by openroad -python."""


class Settings:
    def __init__(self, design, path="flow/settings.tcl"):
        self.evaluate = design.evalTclString
        self.evaluate(f"source {path}")

    def text(self, name):
        return self.evaluate(f"set {name}")

    def number(self, name):
        return float(self.text(name))

    def items(self, name):
        count = int(self.evaluate(f"llength ${name}"))
        return [self.evaluate(f"lindex ${name} {index}") for index in range(count)]

    def numbers(self, name):
        return [float(item) for item in self.items(name)]
