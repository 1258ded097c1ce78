"""Writes the [frozen] except list of the ECO slice's sign-off configuration.

The list names the new accumulator flops (new clock sinks) and every cell of the
frozen slice that the ECO edit removed, as eco/edit.tcl writes them to
build/eco/eco_removed.txt. Run after the ECO layout:

    python3 eco/except_list.py build/eco/eco_removed.txt signoff/cgd_slice_eco.toml
"""
import re
import sys

NEW_FLOPS = ["u_herm.u_norm_acc.acc*24*$_DFF_P_", "u_herm.u_norm_acc.acc*25*$_DFF_P_"]


def main():
    removed_file, config_file = sys.argv[1:3]
    removed = sorted({line.strip() for line in open(removed_file) if line.strip()})
    if not removed:
        sys.exit(f"{removed_file} names no removed cell")
    text = open(config_file).read()
    block = "except = [\n" + "".join(f'  "{name}",\n' for name in NEW_FLOPS + removed) + "]\n"
    new, count = re.subn(r"^except = \[\n(?:  \"[^\"\n]*\",\n)*\]\n", lambda _: block, text, flags=re.M)
    if count != 1:
        sys.exit(f"{config_file}: {count} except lists found, one expected")
    open(config_file, "w").write(new)
    print(f"{config_file}: except list of {len(NEW_FLOPS)} flop patterns and {len(removed)} removed cells")


if __name__ == "__main__":
    main()
