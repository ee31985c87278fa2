import argparse
import csv
import sys

COLUMNS = ["SS_setup", "FF_setup", "SS_hold", "FF_hold"]


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"eco_endpoint_table: {path} holds no endpoint")
    return {row["endpoint"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack before and after a metal-only ECO")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_table(args.before)
    after = read_table(args.after)
    names = sorted(set(before) | set(after))

    # An endpoint that is timed on one side only is listed with a dash on the other
    lines = ["endpoint\t" + "\t".join(f"{column}_before\t{column}_after" for column in COLUMNS)]
    worst = {column: None for column in COLUMNS}
    for name in names:
        fields = [name]
        for column in COLUMNS:
            old = before.get(name, {}).get(column, "-")
            new = after.get(name, {}).get(column, "-")
            fields += [old, new]
            if new != "-" and (worst[column] is None or float(new) < worst[column][0]):
                worst[column] = (float(new), name)
        lines.append("\t".join(fields))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco_endpoint_table: {len(names)} endpoints, {len(set(after) - set(before))} timed only after the ECO")
    for column in COLUMNS:
        if worst[column] is None:
            sys.exit(f"eco_endpoint_table: no endpoint has a {column} slack after the ECO")
        value, name = worst[column]
        print(f"FIGURE eco_endpoint_worst_{column.lower()}_ps {value:.1f} at {name}")


if __name__ == "__main__":
    main()
