#!/usr/bin/env python3
import sys
import tomllib


def merge(base, over):
    """Tables merge key by key, arrays of tables follow the included file's, and a value of the including file wins."""
    result = dict(base)
    for key, value in over.items():
        if isinstance(result.get(key), dict) and isinstance(value, dict):
            result[key] = merge(result[key], value)
        elif isinstance(result.get(key), list) and isinstance(value, list):
            result[key] = result[key] + value
        else:
            result[key] = value
    return result


def load(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    base = {}
    for name in [included] if isinstance(included, str) else included:
        base = merge(base, load(name))
    return merge(base, config)


def included_files(path):
    with open(path, "rb") as handle:
        included = tomllib.load(handle).get("include", [])
    files = [path]
    for name in [included] if isinstance(included, str) else included:
        files += included_files(name)
    return files


def modes(config):
    """(name, SDC file) of each mode; the layout session reads one file a mode."""
    result = []
    for mode in config.get("mode", []):
        if len(mode["sdc"]) != 1:
            sys.exit(f"mode {mode['name']}: {len(mode['sdc'])} SDC files, where one is read")
        result.append((mode["name"], mode["sdc"][0]))
    if not result:
        sys.exit("the configuration names no mode")
    return result


# Prints each configuration's modes as CONFIG=NAME:SDC,NAME:SDC words, or the
# files that one configuration reads.
if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("modes", "files"):
        sys.exit("usage: config.py modes CONFIG.toml... | config.py files CONFIG.toml")
    if sys.argv[1] == "modes":
        print(" ".join(path + "=" + ",".join(f"{name}:{sdc}" for name, sdc in modes(load(path))) for path in sys.argv[2:]))
    else:
        print(" ".join(included_files(sys.argv[2])))
