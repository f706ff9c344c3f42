# ---------------------------------------------------------------------------
# design_files.py
# A level's RTL or bench files, taken from another folder
# ---------------------------------------------------------------------------
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("folder")
parser.add_argument("--bench", action="store_true")
arguments = parser.parse_args()

design = json.load(open(os.path.join("designs", f"{arguments.level}.json")))
names = design["bench"]["files"] if arguments.bench else design["files"]
home = "tb" if arguments.bench else "rtl"
print(" ".join(os.path.join(arguments.folder, os.path.relpath(name, home)) for name in names))
