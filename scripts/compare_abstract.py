#!/usr/bin/env python3
# A drop-in layout must give the abstract of the one that it replaces. Pins and obstructions are
# compared as sets of rectangles, so the order in which they are written does not matter.
import sys

USAGE = "usage: compare_abstract.py REFERENCE.lef ABSTRACT.lef"


def read_abstract(path):
    with open(path) as handle:
        words = handle.read().replace(";", " ; ").split()
    macro = None
    size = None
    pins = {}
    obstructions = {}
    position = 0
    pin = None
    layer = None
    in_obstructions = False
    while position < len(words):
        word = words[position]
        if word == "MACRO" and macro is None:
            macro = words[position + 1]
            position += 2
            continue
        if macro is None:
            position += 1
            continue
        if word == "SIZE":
            size = (words[position + 1], words[position + 3])
            position += 4
        elif word == "PIN":
            pin = words[position + 1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
            position += 2
        elif word == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[position + 1]
            position += 2
        elif word == "USE" and pin is not None:
            pins[pin]["use"] = words[position + 1]
            position += 2
        elif word == "OBS":
            in_obstructions = True
            pin = None
            position += 1
        elif word == "LAYER":
            layer = words[position + 1]
            position += 2
        elif word == "RECT":
            rectangle = tuple(round(float(value), 4) for value in words[position + 1:position + 5])
            if in_obstructions:
                obstructions.setdefault(layer, set()).add(rectangle)
            elif pin is not None:
                pins[pin]["shapes"].add((layer, rectangle))
            else:
                raise ValueError(f"a rectangle outside any pin or obstruction at word {position}")
            position += 5
        elif word == "END" and position + 1 < len(words) and words[position + 1] == pin and pin is not None:
            pin = None
            position += 2
        elif word == "END" and position + 1 < len(words) and words[position + 1] == macro:
            break
        else:
            position += 1
    if macro is None or size is None:
        raise ValueError("no macro with a size")
    return macro, size, pins, obstructions


def main():
    if len(sys.argv) != 3:
        print(USAGE)
        return 2
    try:
        reference = read_abstract(sys.argv[1])
        abstract = read_abstract(sys.argv[2])
    except (OSError, ValueError, IndexError) as error:
        print(f"compare_abstract  cannot run: {error}")
        print("compare_abstract: FAIL")
        return 2
    faults = 0

    def rule(name, ok, detail):
        nonlocal faults
        print(f"{'pass' if ok else 'FAIL'} {name:<14} {detail}")
        if not ok:
            faults += 1

    (name_a, size_a, pins_a, obs_a), (name_b, size_b, pins_b, obs_b) = reference, abstract
    rule("macro", name_a == name_b, f"{name_b} against {name_a}")
    rule("size", size_a == size_b, f"{size_b[0]} x {size_b[1]} um against {size_a[0]} x {size_a[1]} um")

    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    rule("pin names", not missing and not extra,
         f"{len(pins_b)} pins; missing {missing[:5] or 'none'}, extra {extra[:5] or 'none'}")
    differing = [name for name in sorted(set(pins_a) & set(pins_b)) if pins_a[name] != pins_b[name]]
    shapes = sum(len(pin["shapes"]) for pin in pins_b.values())
    rule("pin shapes", not differing,
         f"{shapes} shapes; direction, use or shapes differ on {len(differing)} pins {differing[:5]}")

    layers = sorted(set(obs_a) | set(obs_b))
    differing = [layer for layer in layers if obs_a.get(layer, set()) != obs_b.get(layer, set())]
    count = sum(len(boxes) for boxes in obs_b.values())
    rule("obstructions", not differing, f"{count} rectangles on {len(obs_b)} layers; differ on {differing or 'none'}")

    print(f"compare_abstract: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
