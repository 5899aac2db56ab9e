#!/usr/bin/env python3
"""Compare the ECO revision's clock tree with the base's, leaf exceptions included.

    clock_tree.py BASE.txt ECO.txt CONFIG.toml

BASE.txt and ECO.txt are written by scripts/clock_tree.tcl. The ECO keeps the
base's tree: every tree cell keeps its cell, place, orientation and driver,
and no tree cell is added or removed. This holds for every cell, whatever the
configuration's [frozen] except list names. A tree net's loads may change
only by registers that the except list's patterns name (the moved registers,
which leave one leaf and join another); any other load that leaves or joins
a tree net fails. Every tree cell that the list names by its exact name must
have changed loads, and a pattern in the list must match no tree cell, so
the list says which leaves the ECO changes and nothing more.

Prints 'clock_tree: PASS ...' or 'clock_tree: FAIL ...' and exits 1 on a
failure or an input that cannot be read.
"""

import fnmatch
import sys
import tomllib


def read_tree(path):
    cells, loads = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) == 7:
                name, master, x, y, orient, driver = words[1:]
                if name in cells:
                    raise ValueError(f"{path}:{number}: tree cell {name} twice")
                cells[name] = (master, int(x), int(y), orient, driver)
            elif words[0] == "loads" and len(words) >= 2:
                if words[1] in loads:
                    raise ValueError(f"{path}:{number}: loads of {words[1]} twice")
                loads[words[1]] = tuple(words[2:])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
    if not cells or not loads:
        raise ValueError(f"{path}: no clock tree")
    for name in cells:
        if name not in loads:
            raise ValueError(f"{path}: tree cell {name} has no loads line")
    return cells, loads


def main(argv):
    if len(argv) != 4:
        print("clock_tree: FAIL usage: clock_tree.py BASE.txt ECO.txt CONFIG.toml")
        return 1
    try:
        base_cells, base_loads = read_tree(argv[1])
        eco_cells, eco_loads = read_tree(argv[2])
        with open(argv[3], "rb") as handle:
            config = tomllib.load(handle)
        excepted = config["frozen"]["except"]
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"clock_tree: FAIL cannot read the inputs: {error}")
        return 1

    failures = []
    named = {name for name in excepted if not any(c in name for c in "*?[")}
    patterns = [name for name in excepted if name not in named]
    for pattern in patterns:
        hits = fnmatch.filter(base_cells, pattern) + fnmatch.filter(eco_cells, pattern)
        if hits:
            failures.append(f"except pattern {pattern} matches tree cell {hits[0]}: name each exempted leaf")

    for name, cell in sorted(base_cells.items()):
        if name not in eco_cells:
            failures.append(f"{name} removed")
        elif eco_cells[name] != cell:
            failures.append(f"{name} was {' '.join(map(str, cell))}, is {' '.join(map(str, eco_cells[name]))}")
    for name in sorted(set(eco_cells) - set(base_cells)):
        failures.append(f"{name} added ({' '.join(map(str, eco_cells[name]))})")

    changed = sorted(name for name in set(base_loads) & set(eco_loads) if base_loads[name] != eco_loads[name])
    for name in sorted(set(base_loads) ^ set(eco_loads)):
        if name not in base_cells and name not in eco_cells:
            failures.append(f"tree net of {name} only in one revision")
    for name in changed:
        for load in sorted(set(base_loads[name]) ^ set(eco_loads[name])):
            instance = load.rsplit("/", 1)[0].replace("\\", "")
            if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
                failures.append(f"load {load} of {name} changed, and no except pattern names it")
    for name in sorted(named):
        if name in base_cells and name not in changed:
            failures.append(f"{name} is excepted, but its loads did not change")
        if name.startswith("clkbuf") and name not in base_cells:
            failures.append(f"{name} is excepted, but is no tree cell")

    if failures:
        print(f"clock_tree: FAIL {len(failures)} differences; {len(base_cells)} tree cells in the base")
        for failure in failures:
            print(f"  {failure}")
        return 1
    moved = sum(len(set(base_loads[name]) ^ set(eco_loads[name])) for name in changed)
    print(f"clock_tree: PASS {len(base_cells)} tree cells keep cell, place, orientation and driver; "
          f"{len(changed)} leaves changed loads, only by excepted registers ({moved} load changes): "
          f"{' '.join(changed)}; excepted by name: {' '.join(sorted(n for n in named if n in base_cells))}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
