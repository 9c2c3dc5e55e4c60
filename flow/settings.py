#!/usr/bin/env python3
import os
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).parent


def expand(value):
    if isinstance(value, str):
        return os.path.expandvars(value)
    if isinstance(value, list):
        return [expand(item) for item in value]
    if isinstance(value, dict):
        return {key: expand(item) for key, item in value.items()}
    return value


def load():
    with open(HERE / "settings.toml", "rb") as file:
        return expand(tomllib.load(file))


def kit_files(config, corner=None):
    """LEF files in reading order, and the Liberty files of one corner."""
    kit = config["kit"]
    lefs = [kit["tech_lef"], kit["cell_lef"]] + [f"{kit['macro_lef']}/{name}.lef" for name in kit["macros"]]
    libs = []
    if corner:
        libs.append(kit["cell_lib"].format(corner=kit["corners"][corner]))
        libs += [f"{kit['macro_lib']}/{name}_{kit['macro_corners'][corner]}.lib" for name in kit["macros"]]
    return lefs, libs


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    text = str(value)
    if text and not any(character in text for character in " {}[]$\"\\;\t\n"):
        return text
    return "{" + text + "}"


# A Tcl dict of every section, with the kit's files of each corner under kit/lef and kit/lib.
if __name__ == "__main__":
    config = load()
    lefs, _ = kit_files(config)
    config["kit"]["lef"] = lefs
    config["kit"]["lib"] = {corner: kit_files(config, corner)[1] for corner in config["kit"]["corners"]}
    if len(sys.argv) > 1 and sys.argv[1] == "json":
        import json
        print(json.dumps(config, indent=1))
    else:
        print(" ".join(f"{key} {tcl_word(value)}" for key, value in config.items()))
