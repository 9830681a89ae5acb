#!/usr/bin/env python3
import argparse
import sys

from def_wiring import read_net_list, read_nets


def section_of(lines, index):
    """The statement that opens the section around a line, such as COMPONENTS or SPECIALNETS."""
    for line in reversed(lines[:index + 1]):
        word = line.split()[:1]
        if word and word[0].isupper() and word[0] not in ("NEW", "END", "+", "-"):
            return word[0]
    return "header"


def compare_lines(name, start, result, errors):
    if len(start) != len(result):
        errors.append("%s: %d lines in the start, %d in the result" % (name, len(start), len(result)))
    for index, (before, after) in enumerate(zip(start, result)):
        if before != after:
            errors.append("%s, %s: line %d differs: %s" % (name, section_of(start, index), index + 1, after.strip()[:100]))
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--result", required=True, help="DEF after the metal-only change")
    parser.add_argument("--nets", required=True, help="touched nets, one a line, which alone may differ")
    arguments = parser.parse_args()

    touched = set(read_net_list(arguments.nets))
    start_head, start_nets, start_tail = read_nets(arguments.start)
    result_head, result_nets, result_tail = read_nets(arguments.result)

    errors = []
    added = [name for name in result_nets if name not in start_nets]
    removed = [name for name in start_nets if name not in result_nets]
    errors += ["net %s is new and not touched" % name for name in added if name not in touched]
    errors += ["net %s is gone" % name for name in removed]

    # The count of nets is the one line before them that may change, by the new nets.
    counts = [line for line in start_head if line.startswith("NETS ")], [line for line in result_head if line.startswith("NETS ")]
    expected = "NETS %d ;\n" % (len(start_nets) + len(added))
    if counts[1] != [expected]:
        errors.append("the result's net count is %s, expected %s" % ("".join(counts[1]).strip(), expected.strip()))
    compare_lines("before the nets", [line for line in start_head if not line.startswith("NETS ")],
                  [line for line in result_head if not line.startswith("NETS ")], errors)
    compare_lines("after the nets", start_tail, result_tail, errors)

    changed = 0
    moved = []
    for name, entry in start_nets.items():
        if name not in result_nets or entry == result_nets[name]:
            continue
        if name in touched:
            changed += 1
        else:
            moved.append(name)
    errors += ["net %s changed but is not touched" % name for name in moved]

    print("COMPARE %s against %s: %d nets, %d touched nets changed, %d new, %d other nets changed, %d other differences"
          % (arguments.result, arguments.start, len(start_nets), changed, len(added), len(moved),
             len(errors) - len(moved)))
    for error in errors[:20]:
        print("ERROR %s" % error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
