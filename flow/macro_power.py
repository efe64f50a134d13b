import re
import sys
from pathlib import Path

# The kit's fakeram Liberty carries placeholder energies (1.345 pJ a clock edge). Power and IR analysis
# count every macro at the specification's estimate instead, so the copies drop the internal power
# groups and the leakage and keep every timing arc as it is.


def strip_groups(text, name):
    kept = []
    position = 0
    for match in re.finditer(r"\b" + name + r"\s*\([^)]*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        kept.append(text[position:match.start()])
        position = index + 1
    kept.append(text[position:])
    return "".join(kept)


def main():
    if len(sys.argv) < 3:
        print("usage: macro_power.py OUTPUT_DIR LIBERTY...", file=sys.stderr)
        return 2
    output = Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for source in map(Path, sys.argv[2:]):
        text = source.read_text()
        groups = text.count("internal_power")
        if groups == 0:
            print(f"FAIL: {source} has no internal power to remove", file=sys.stderr)
            return 1
        text = strip_groups(text, "internal_power")
        text = re.sub(r"cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0 ;", text)
        if "internal_power" in text or text.count("{") != text.count("}"):
            print(f"FAIL: {source} was not stripped cleanly", file=sys.stderr)
            return 1
        (output / source.name).write_text(text)
        print(f"{source.name}: {groups} internal power groups removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
