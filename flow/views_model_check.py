#!/usr/bin/env python3
import argparse
import bisect
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from views_check import CheckError, liberty_cell, liberty_pins, read_liberty  # noqa: E402

FIGURES = {
    "setup": ("setup_rising", "constraint"),
    "hold": ("hold_rising", "constraint"),
    "output_late": ("rising_edge", "delay"),
    "output_early": ("rising_edge", "delay"),
}
LABELS = {"setup": "setup", "hold": "hold", "output_late": "clock to output, late", "output_early": "clock to output, early"}


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, value):
    # Index and weight for linear interpolation, extrapolating past either end as
    # the timer does.
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates, variables):
    template = table.arguments[0] if table.arguments else "scalar"
    if "values" not in table.attributes:
        raise CheckError(f"table of template {template} has no values")
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise CheckError(f"table template {template} is not defined")
    names = []
    axes = []
    for number in (1, 2):
        name = templates[template].attribute(f"variable_{number}")
        if name is None:
            break
        own = table.attributes.get(f"index_{number}") or templates[template].attributes.get(f"index_{number}")
        if not own:
            raise CheckError(f"table of template {template} has no index_{number}")
        names.append(name)
        axes.append(numbers(own[0][0]))
    for name in names:
        if name not in variables:
            raise CheckError(f"table variable {name} has no value here")
    if len(names) == 1:
        grid = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        index, weight = interpolate(axes[0], variables[names[0]])
        return grid[index] + weight * (grid[index + 1] - grid[index]) if len(grid) > 1 else grid[0]
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise CheckError(f"table of template {template} does not match its indices")
    row_index, row_weight = interpolate(axes[0], variables[names[0]])
    column_index, column_weight = interpolate(axes[1], variables[names[1]])

    def along_row(row):
        if len(axes[1]) == 1:
            return rows[row][0]
        return rows[row][column_index] + column_weight * (rows[row][column_index + 1] - rows[row][column_index])

    if len(axes[0]) == 1:
        return along_row(0)
    return along_row(row_index) + row_weight * (along_row(row_index + 1) - along_row(row_index))


def model_value(pin, figure, clock, load, templates):
    timing_type, kind = FIGURES[figure]
    groups = [group for group in pin.children("timing")
              if group.attribute("timing_type") == timing_type and group.attribute("related_pin") == clock]
    if not groups:
        raise CheckError(f"pin {pin.arguments[0]} has no {timing_type} arc from {clock}")
    # Ideal edges at the ports, as in the block timing
    variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    if kind == "delay":
        variables["total_output_net_capacitance"] = float(pin.attribute("capacitance")) + load
        tables = ("cell_rise", "cell_fall")
    else:
        tables = ("rise_constraint", "fall_constraint")
    values = []
    for group in groups:
        for name in tables:
            for table in group.children(name):
                values.append(table_value(table, templates, variables))
    if not values:
        raise CheckError(f"pin {pin.arguments[0]}: {timing_type} arc from {clock} has no tables")
    # Every arc counts, as in the timer: the worst for late figures, the best for early.
    return min(values) if figure == "output_early" else max(values)


def compare(library_path, timing_path, top):
    library = read_liberty(library_path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    pins = liberty_pins(liberty_cell(library, top, library_path), library_path)
    rows = []
    try:
        with open(timing_path, newline="") as table:
            records = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {timing_path}: {error.strerror}")
    if not records:
        raise CheckError(f"{timing_path}: no block figures")
    for record in records:
        try:
            port, figure, clock = record["port"], record["figure"], record["clock"]
            block = float(record["block_ps"])
            load = float(record["load_ff"])
            macro = record["through_macro"] == "1"
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{timing_path}: line not understood: {record}")
        if figure not in FIGURES:
            raise CheckError(f"{timing_path}: unknown figure {figure}")
        if port not in pins:
            raise CheckError(f"{library_path}: no pin {port}")
        model = model_value(pins[port], figure, clock, load, templates)
        rows.append((port, figure, clock, load, block, model, macro))
    return library.arguments[0], rows


def main():
    parser = argparse.ArgumentParser(description="Timing models against the block's own timing at the same ports.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "TIMING"),
                        help="corner name, its model and the block figures of the same session")
    parser.add_argument("--top", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, in ps")
    arguments = parser.parse_args()

    results = []
    try:
        for name, library_path, timing_path in arguments.corner:
            results.append((name, *compare(library_path, timing_path, arguments.top)))
    except CheckError as error:
        print(f"model check: cannot run: {error}")
        return 2

    print(arguments.title)
    print("=" * len(arguments.title))
    print()
    print("Each model is compared with the block timed in the session that wrote it, on")
    print("the same database, parasitics and SDC. The model holds no clock uncertainty and")
    print("counts from ideal edges at the ports, so the block is timed with the uncertainty")
    print("off, zero port delays and zero input slew. Setup and hold carry the SDC's derates")
    print("in both. The clock-to-output arcs carry none, since the top applies its own, so")
    print("the block's outputs are timed underated here. Model figures are read from the")
    print("tables at zero slew and at the pin capacitance plus the SDC's load.")
    print()
    worst = 0.0
    estimates = 0
    for name, library, rows in results:
        print(f"{name} ({library})")
        print()
        print(f"  {'port':18s} {'figure':24s} {'clock':6s} {'load fF':>8s} {'block ps':>9s} {'model ps':>9s} {'diff ps':>8s}")
        for port, figure, clock, load, block, model, macro in rows:
            difference = model - block
            worst = max(worst, abs(difference))
            estimates += macro
            load_text = f"{load:.2f}" if figure.startswith("output") else "-"
            print(f"  {port:18s} {LABELS[figure]:24s} {clock:6s} {load_text:>8s} {block:9.2f} {model:9.2f} "
                  f"{difference:8.2f}{'  estimate (macro)' if macro else ''}")
        print()
    if estimates:
        print(f"{estimates} figures pass a macro. Its view is typical only, so at SS and FF they are estimates.")
    else:
        print("None of these paths passes a macro. Arcs of the model that do rest on the macro's")
        print("typical view and are estimates at SS and FF.")
    count = sum(len(rows) for _, _, rows in results)
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print()
    print(f"model check: {count} figures, largest difference {worst:.2f} ps, limit {arguments.limit:g} ps, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
