#!/usr/bin/env python3
"""Spare cell plan and rules"""

import math
import re
from collections import Counter
from pathlib import Path

SPARE_CELL = re.compile(r"^spare_g(\d+)_([A-Za-z][A-Za-z0-9]*)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_g(\d+)_tie_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d+)_tie_net_(\d+)$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
CLOCK_PORTS = ("core_clk", "ring_clk")
CLOCK_PASSING = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")
SWAPPED = ("E", "W", "FE", "FW")
EXAMPLES = 3


class PlanError(Exception):
    pass


def read_settings(path):
    """Values of the set commands in a flow settings file, with braced values joined over lines"""
    settings = {}
    open_name = None
    text = ""
    for line in Path(path).read_text().splitlines():
        if open_name is None:
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            name, value = match.groups()
            if not value.startswith("{"):
                settings[name] = value.split()[0] if value.split() else ""
                continue
            open_name, text = name, value
        else:
            text += " " + line.strip()
        if text.count("{") <= text.count("}"):
            settings[open_name] = " ".join(text[1:text.rindex("}")].split())
            open_name = None
    if open_name is not None:
        raise PlanError(f"{path}: the value of {open_name} has no closing brace")
    return settings


def base_of(master):
    return CELL_SUFFIX.sub("", master)


def read_plan(settings, path):
    """Cells of one group, group count, tie cell and tie fanout from a level's settings"""
    try:
        words = settings["spare_cells"].split()
        if not words or len(words) % 2:
            raise PlanError(f"{path}: spare_cells is not a list of cells and counts")
        cells = Counter()
        for master, count in zip(words[::2], words[1::2]):
            cells[master] += int(count)
        plan = {"cells": dict(cells), "groups": int(settings["spare_columns"]) * int(settings["spare_rows"]),
                "tie": settings["spare_tie"], "fanout": int(settings["spare_tie_fanout"])}
    except KeyError as error:
        raise PlanError(f"{path}: no setting {error}") from None
    except ValueError as error:
        raise PlanError(f"{path}: {error}") from None
    if plan["groups"] <= 0 or plan["fanout"] <= 0:
        raise PlanError(f"{path}: {plan['groups']} groups with tie fanout {plan['fanout']}")
    return plan


def plan_text(plan):
    cells = ", ".join(f"{base_of(master)} {count}" for master, count in plan["cells"].items())
    return f"{cells} a group, {plan['groups']} groups"


def read_pins(paths):
    """Signal pins of each LEF macro as name -> {pin: direction}, supplies left out"""
    macros = {}
    for path in paths:
        macro = pin = None
        direction = use = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                macros.setdefault(macro, {})
            elif macro and words[0] == "PIN" and len(words) >= 2 and pin is None:
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].rstrip(";")
            elif pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin and words == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    macros[macro][pin] = direction
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
    return macros


def kind(name):
    """('tie', group, index), ('cell', group, base, index) or None for a cell name"""
    match = SPARE_TIE.match(name)
    if match:
        return ("tie", int(match.group(1)), int(match.group(2)))
    match = SPARE_CELL.match(name)
    if match:
        return ("cell", int(match.group(1)), match.group(2), int(match.group(3)))
    return None


def is_spare(name):
    """Spare cells and their tie cells, by the spare stage's names"""
    return kind(name) is not None


def read_def_nets(path):
    """Terminals and use of every net of a DEF, routes left out"""
    nets = {}
    uses = {}
    section = False
    name = None
    header = False
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if not section:
                section = text.startswith("NETS ")
                continue
            if text == "END NETS":
                break
            if text.startswith("- ") and name is None:
                words = text.split()
                name = words[1]
                nets[name] = []
                uses[name] = "SIGNAL"
                header = True
                text = " ".join(words[2:])
            if name is None:
                continue
            if header:
                terms, plus, rest = text.partition("+")
                nets[name] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", terms)
                if plus:
                    header = False
                    text = plus + rest
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            if use:
                uses[name] = use.group(1)
            if text.endswith(";"):
                name = None
    return nets, uses


def clock_nets(nets, uses, masters, pins):
    """Nets reached from the clock ports through buffers, inverters and clock gates, and nets of USE CLOCK"""
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    reached = {net for net, use in uses.items() if use == "CLOCK"}
    frontier = [net for net, terms in nets.items() if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in terms)]
    reached.update(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in nets.get(net, []):
            master = masters.get(inst, "")
            if pins.get(master, {}).get(pin) != "INPUT":
                continue
            if CLOCK_PASSING.match(master):
                outputs = [name for name, direction in pins[master].items() if direction == "OUTPUT"]
            elif CLOCK_GATE.match(master) and pin == "CLK":
                outputs = ["GCLK"]
            else:
                continue
            for output in outputs:
                following = pin_net.get((inst, output))
                if following and following not in reached:
                    reached.add(following)
                    frontier.append(following)
    return reached


def listed(items):
    items = sorted(items)
    return f" ({', '.join(items[:EXAMPLES])}{', ...' if len(items) > EXAMPLES else ''})" if items else ""


def check_level(check, level, components, nets, uses, pins, sizes, plan, blocks, where, dbu):
    """Hold a level's spares to its plan and rules; components: name -> (master, x, y, orient, status)"""
    spares = {name: entry for name, entry in components.items() if SPARE_CELL.match(name) and not SPARE_TIE.match(name)}
    ties = {name: entry for name, entry in components.items() if SPARE_TIE.match(name)}
    strays = sorted(name for name in components if name.startswith("spare_") and not is_spare(name))
    groups = plan["groups"]
    print(f"spares: {level}: {len(spares)} spare cells and {len(ties)} tie cells, plan {plan_text(plan)}")

    # Counts by type and by group
    expected = Counter({master: count * groups for master, count in plan["cells"].items()})
    found = Counter(entry[0] for entry in spares.values())
    shown = ", ".join(f"{base_of(master)} {found[master]} of {expected[master]}"
                      for master in sorted(set(expected) | set(found)))
    check.expect(found == expected, f"{level}: spare cells by type {shown} ({sum(found.values())} of "
                                    f"{sum(expected.values())}, the plan's table times {groups} groups)")
    by_group = {}
    for name, entry in spares.items():
        by_group.setdefault(kind(name)[1], Counter())[entry[0]] += 1
    table = Counter(plan["cells"])
    wrong = sorted(group for group in range(groups) if by_group.get(group) != table)
    wrong += sorted(group for group in by_group if group >= groups)
    wrong_names = [f"spare_g{group:02d}" for group in wrong]
    check.expect(not wrong, f"{level}: {groups} groups spare_g00 to spare_g{groups - 1:02d} each hold the plan's "
                            f"{sum(table.values())} cells, {len(wrong)} do not{listed(wrong_names)}")
    misnamed = [name for name, entry in spares.items() if kind(name)[2] != base_of(entry[0])]
    misnamed += [name for name, entry in ties.items() if entry[0] != plan["tie"]]
    check.expect(not misnamed and not strays,
                 f"{level}: every spare named after its cell and every tie a {base_of(plan['tie'])}, "
                 f"{len(misnamed)} not{listed(misnamed)}, {len(strays)} other spare_ names{listed(strays)}")

    # Placement status and blocked areas
    loose = [name for name, entry in {**spares, **ties}.items() if entry[4] not in ("FIXED", "LOCKED")]
    check.expect(not loose, f"{level}: {len(spares) + len(ties) - len(loose)} of {len(spares) + len(ties)} spare "
                            f"and tie cells fixed, {len(loose)} not{listed(loose)}")
    inside = []
    for name, (master, x, y, orient, _) in {**spares, **ties}.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in SWAPPED:
            width, height = height, width
        box = (x, y, x + width * dbu, y + height * dbu)
        for label, block in blocks:
            if box[0] < block[2] and box[2] > block[0] and box[1] < block[3] and box[3] > block[1]:
                inside.append(f"{name} in {label}")
    check.expect(not inside, f"{level}: no spare or tie cell in {where}, {len(inside)} are{listed(inside)}")

    # Connections of every spare and tie pin
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in spares or inst in ties:
                pin_net.setdefault((inst, pin), []).append(net)
    outputs_on = []
    inputs = 0
    floating = []
    foreign = []
    for name, (master, *_) in spares.items():
        group = kind(name)[1]
        for pin, direction in pins.get(master, {}).items():
            on = pin_net.get((name, pin), [])
            if direction == "OUTPUT" and on:
                outputs_on.append(f"{name}/{pin} on {on[0]}")
            elif direction == "INPUT":
                inputs += 1
                if not on:
                    floating.append(f"{name}/{pin}")
                for net in on:
                    match = TIE_NET.match(net)
                    if not match or int(match.group(1)) != group:
                        foreign.append(f"{name}/{pin} on {net}")
        if master not in pins:
            floating.append(f"{name} ({master} has no LEF pins)")
    outputs = sum(1 for name, (master, *_) in spares.items() for direction in pins.get(master, {}).values()
                  if direction == "OUTPUT")
    check.expect(not outputs_on, f"{level}: no spare output connected, {len(outputs_on)} of {outputs} are"
                                 f"{listed(outputs_on)}")
    check.expect(not foreign, f"{level}: no spare input on a net but its group's tie nets, {len(foreign)} are"
                              f"{listed(foreign)}")
    check.expect(not floating, f"{level}: {inputs - len(floating)} of {inputs} spare inputs tied, "
                               f"{len(floating)} unconnected{listed(floating)}")

    # Tie nets and their loads
    bad_ties = []
    group_inputs = sum(count * sum(1 for direction in pins.get(master, {}).values() if direction == "INPUT")
                       for master, count in plan["cells"].items())
    needed = math.ceil(group_inputs / plan["fanout"])
    tie_groups = Counter(kind(name)[1] for name in ties)
    short = [f"spare_g{group:02d}" for group in range(groups) if tie_groups[group] < needed]
    if short:
        bad_ties.append(f"{len(short)} groups with fewer than {needed} ties")
    for name in ties:
        group, index = kind(name)[1], kind(name)[2]
        on = [net for (inst, pin), found in pin_net.items() if inst == name for net in found]
        if on != [f"spare_g{group:02d}_tie_net_{index}"]:
            bad_ties.append(f"{name} drives {on}")
    for net, terms in nets.items():
        match = TIE_NET.match(net)
        if not match:
            continue
        group = int(match.group(1))
        drivers = [inst for inst, pin in terms if inst in ties]
        loads = [(inst, pin) for inst, pin in terms if inst not in ties]
        others = [f"{inst}/{pin}" for inst, pin in loads
                  if inst not in spares or kind(inst)[1] != group]
        if len(drivers) != 1 or kind(drivers[0])[1] != group or others or len(loads) > plan["fanout"]:
            bad_ties.append(f"{net}: drivers {drivers}, {len(loads)} loads, {len(others)} from elsewhere {others[:2]}")
    check.expect(not bad_ties, f"{level}: {len(ties)} tie cells, {min(tie_groups.values(), default=0)} to "
                               f"{max(tie_groups.values(), default=0)} a group for {group_inputs} inputs (at least "
                               f"{needed}), each on its own net with at most {plan['fanout']} loads of its group, "
                               f"{len(bad_ties)} faults{listed(bad_ties)}")

    # Clock pins of the spare flops, and clock nets
    masters = {name: entry[0] for name, entry in components.items()}
    clocked = clock_nets(nets, uses, masters, pins)
    flops = {name: master for name, (master, *_) in spares.items() if "CLK" in pins.get(master, {})}
    tied_clocks = [name for name in flops if any(net.startswith(f"spare_g{kind(name)[1]:02d}_tie_net_")
                                                 for net in pin_net.get((name, "CLK"), []))]
    untied = sorted(set(flops) - set(tied_clocks))
    check.expect(not untied, f"{level}: {len(tied_clocks)} of {len(flops)} spare flop clocks on their group's tie "
                             f"nets, {len(untied)} not{listed(untied)}")
    on_clock = [f"{inst}/{pin} on {net}" for (inst, pin), found in pin_net.items() for net in found if net in clocked]
    check.expect(not on_clock, f"{level}: no spare or tie pin on the {len(clocked)} nets from core_clk and ring_clk, "
                               f"{len(on_clock)} are{listed(on_clock)}")

    area = sum(sizes.get(entry[0], (0.0, 0.0))[0] * sizes.get(entry[0], (0.0, 0.0))[1]
               for entry in list(spares.values()) + list(ties.values()))
    return {"spares": len(spares), "ties": len(ties), "flops": len(flops), "area": area,
            "names": set(spares) | set(ties)}
