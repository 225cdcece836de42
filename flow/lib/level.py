import os
import re
import sys

SEPARATOR = "\x1f"


class Config:
    """A level's config.tcl, read by the Tcl interpreter of an OpenROAD session."""

    def __init__(self, design, path):
        self.design = design
        self.path = path
        self.tcl(f"source {{{path}}}")

    def tcl(self, command):
        return self.design.evalTclString(command)

    def text(self, name):
        return self.tcl(f"set {{{name}}}")

    def number(self, name):
        return float(self.text(name))

    def words(self, value):
        if not value.strip():
            return []
        self.tcl(f"set ::level_value {{{value}}}")
        return self.tcl(f'join $::level_value "{SEPARATOR}"').split(SEPARATOR)

    def list(self, name):
        return self.words(self.text(name))

    def pairs(self, name):
        items = self.list(name)
        return dict(zip(items[0::2], items[1::2]))

    def macro_lef(self, name):
        return self.tcl(f"macro_lef {name}")

    def macro_lib(self, name, corner):
        return self.tcl(f"macro_lib {name} {corner}")


def open_design():
    import openroad
    tech = openroad.Tech()
    return tech, openroad.Design(tech)


def environment(name):
    if name not in os.environ:
        sys.exit(f"{name} is not set")
    return os.environ[name]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
