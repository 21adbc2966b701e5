import sys


def nets(path):
    entries = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None:
                if not stripped.startswith("- "):
                    sys.exit(f"{path}: unread line in NETS: {stripped}")
                name = stripped.split()[1]
                lines = []
            lines.append(stripped)
            if stripped.endswith(";"):
                entries[name] = "\n".join(lines)
                name = None
    if not inside:
        sys.exit(f"{path}: no NETS section")
    if name is not None:
        sys.exit(f"{path}: net {name} is not closed")
    return entries


if len(sys.argv) != 4:
    sys.exit("usage: routes_changed.py BEFORE.def AFTER.def PLAN.txt")

# A net outside the plan whose pins or wires differ, or that was added or removed, is a fault.
before = nets(sys.argv[1])
after = nets(sys.argv[2])
with open(sys.argv[3]) as handle:
    plan = set(handle.read().split())

faults = 0
for name in sorted(set(before) ^ set(after)):
    inside = name in plan
    print(f"{name}: {'added' if name in after else 'removed'}, {'in the plan' if inside else 'NOT IN THE PLAN'}")
    faults += 0 if inside else 1
changed = [name for name in sorted(set(before) & set(after)) if before[name] != after[name]]
for name in changed:
    inside = name in plan
    print(f"{name}: changed, {'in the plan' if inside else 'NOT IN THE PLAN'}")
    faults += 0 if inside else 1
unchanged = sorted(plan - set(changed) - (set(before) ^ set(after)))
for name in unchanged:
    print(f"{name}: in the plan, unchanged")
added = len(set(after) - set(before))
print(f"{len(changed)} nets changed and {added} added of {len(after)}, {len(plan)} in the plan, {faults} outside it")
sys.exit(1 if faults else 0)
