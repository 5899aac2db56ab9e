#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys

LIMIT_PERCENT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["RVT", "LVT", "SLVT", "SRAM"]
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")

# Fill, decap and tap cells carry no logic and only fill rows after
# placement, so they are shown but left out of the share. A netlist and a
# database of the same design are then counted alike.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w*|TAPCELL|TAPCELL_WITH_FILLER)$")

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
    "integer", "genvar", "specparam", "timeunit", "timeprecision",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    rf"^({IDENTIFIER})\s*(?:#\s*\(.*\))?\s*({IDENTIFIER})\s*\(.*\)$", re.DOTALL)
MODULE = re.compile(
    rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", re.DOTALL)


class InputError(Exception):
    pass


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# Netlist input

def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)
    return text


def read_netlist(path, top):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_verilog(handle.read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    # Collect the instances of each module
    modules = {}
    for match in MODULE.finditer(text):
        name = plain_name(match.group(1))
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise InputError(f"module {name} has no header")
        instances = collections.Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first_word = re.match(r"[\w$\\]+", statement)
            if first_word and first_word.group(0) in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise InputError(f"unparsed statement in module {name}: {statement[:80]!r}")
            instances[plain_name(instance.group(1))] += 1
        modules[name] = instances
    if not modules:
        raise InputError(f"no module in {path}")

    # Find the top unless it is given
    if top is None:
        instantiated = {cell for instances in modules.values() for cell in instances}
        tops = sorted(set(modules) - instantiated)
        if len(tops) != 1:
            raise InputError(f"cannot tell the top among {', '.join(tops) or 'no modules'}; give --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"no module {top} in {path}")

    # Flatten the hierarchy down to leaf cells
    leaves = collections.Counter()

    def flatten(module, multiplicity, path_names):
        if module in path_names:
            raise InputError(f"module {module} instantiates itself")
        for cell, count in modules[module].items():
            if cell in modules:
                flatten(cell, multiplicity * count, path_names | {module})
            else:
                leaves[cell] += multiplicity * count

    flatten(top, 1, frozenset())

    # A leaf that is not a kit cell is a macro or a hardened block
    masters = {}
    for cell, count in leaves.items():
        masters[cell] = (count, not CELL_NAME.match(cell))
    return top, masters


# Database input, read through OpenROAD's Python

def dump_database(path):
    import odb
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        print("vt_share_dump: error no block")
        return 1
    block = database.getChip().getBlock()
    counts = collections.Counter()
    total = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        counts[(master.getName(), master.isBlock())] += 1
        total += 1
    print(f"vt_share_dump: top {block.getName()}")
    for (name, is_block), count in sorted(counts.items()):
        print(f"vt_share_dump: master {name} {int(is_block)} {count}")
    print(f"vt_share_dump: instances {total}")
    return 0


def read_database(path):
    if not os.path.isfile(path):
        raise InputError(f"cannot read {path}: no such file")
    openroad = shutil.which("openroad")
    if openroad is None:
        raise InputError("openroad is not on PATH, so a database cannot be read")
    command = [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__), "--dump", path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise InputError(f"openroad timed out reading {path}")

    # Every line of the dump must parse, and the counts must add up
    top = None
    total = None
    masters = {}
    for line in result.stdout.splitlines():
        if not line.startswith("vt_share_dump: "):
            continue
        fields = line.split()[1:]
        if fields[0] == "top" and len(fields) == 2:
            top = fields[1]
        elif fields[0] == "master" and len(fields) == 4:
            masters[fields[1]] = (int(fields[3]), fields[2] == "1")
        elif fields[0] == "instances" and len(fields) == 2:
            total = int(fields[1])
        else:
            raise InputError(f"unparsed line from openroad: {line!r}")
    if result.returncode != 0 or top is None or total is None:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise InputError(f"openroad could not read {path} (exit {result.returncode}):\n{tail}")
    if sum(count for count, _ in masters.values()) != total:
        raise InputError(f"instance counts from {path} do not add up to {total}")
    return top, masters


# Share of one input

def judge(path, top, limit):
    if path.endswith(".odb"):
        kind = "database"
        top, masters = read_database(path)
    else:
        kind = "netlist"
        top, masters = read_netlist(path, top)

    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for name, (count, is_macro) in masters.items():
        match = CELL_NAME.match(name)
        if is_macro or not match:
            macros[name] += count
            continue
        base, suffix = match.groups()
        if suffix not in FLAVOURS:
            raise InputError(f"cell {name} has no known threshold suffix")
        if PHYSICAL_ONLY.match(base):
            physical[FLAVOURS[suffix]] += count
        else:
            flavours[FLAVOURS[suffix]] += count

    counted = sum(flavours.values())
    standard = counted + sum(physical.values())
    print(f"vt_share: {path} ({kind}, top {top})")
    print(f"  {'flavour':<8} {'logic':>8} {'share':>7} {'physical':>9}")
    for flavour in FLAVOUR_ORDER:
        share = 100.0 * flavours[flavour] / counted if counted else 0.0
        print(f"  {flavour:<8} {flavours[flavour]:>8} {share:>6.2f}% {physical[flavour]:>9}")
    print(f"  {'total':<8} {counted:>8} {'':>7} {sum(physical.values()):>9}")
    macro_list = ", ".join(f"{name} x{count}" for name, count in sorted(macros.items()))
    print("  physical: fill, decap and tap cells, not counted")
    print(f"  macros, not counted: {macro_list or 'none'}")
    if standard:
        all_share = 100.0 * (flavours["SLVT"] + physical["SLVT"]) / standard
        print(f"  SLVT among all {standard} standard cells, fill and taps included: {all_share:.2f}%")

    if counted == 0:
        print(f"vt_share: FAIL {path}: no logic cells to count")
        return False, None
    share = 100.0 * flavours["SLVT"] / counted
    passed = flavours["SLVT"] * 100 <= limit * counted
    verdict = "PASS" if passed else "FAIL"
    print(f"vt_share: {verdict} {path}: SLVT {flavours['SLVT']} of {counted} logic cells, "
          f"{share:.2f}% against at most {limit:g}%")
    return passed, share


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT cells among the logic cells of a netlist or an OpenROAD database.")
    parser.add_argument("inputs", nargs="*", metavar="FILE", help="Verilog netlist (.v) or database (.odb)")
    parser.add_argument("--top", help="top module of a netlist with several candidates")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    parser.add_argument("--dump", metavar="ODB", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        return dump_database(arguments.dump)
    if not arguments.inputs:
        print("vt_share: FAIL no input given")
        return 1

    # Judge every input, and go on past one that cannot be read
    failed = []
    shares = []
    for path in arguments.inputs:
        try:
            passed, share = judge(path, arguments.top, arguments.limit)
        except InputError as error:
            print(f"vt_share: FAIL {path}: {error}")
            passed, share = False, None
        if not passed:
            failed.append(path)
        if share is not None:
            shares.append(share)

    highest = f", highest SLVT share {max(shares):.2f}%" if shares else ""
    inputs = f"{len(arguments.inputs)} input" + ("s" if len(arguments.inputs) > 1 else "")
    if failed:
        print(f"vt_share: FAIL {len(failed)} of {inputs}{highest}")
        return 1
    print(f"vt_share: PASS {inputs}{highest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
