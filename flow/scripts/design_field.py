"""Print a field of a design description, a list as words."""
import json
import sys

path, key = sys.argv[1], sys.argv[2]
try:
    value = json.load(open(path))
except OSError:
    sys.exit(0)
for part in key.split("."):
    value = value.get(part) if isinstance(value, dict) else None
if isinstance(value, list):
    print(" ".join(str(item) for item in value))
elif value is not None:
    print(value)
