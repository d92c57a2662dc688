"""Write the cells that an ECO removed into the except list of its sign-off configuration."""

import re
import sys

removed_list, configuration = sys.argv[1:3]
with open(removed_list) as handle:
    names = [line.split()[0].replace("\\", "") for line in handle if line.strip()]
with open(configuration) as handle:
    text = handle.read()

# Replace the list between the generator's marker and the closing bracket
marker = "# Written by flow/lib/eco_frozen.py from the patch stage's list of removed cells\n"
pattern = re.compile(re.escape(marker) + r"except = \[\n.*?\n?\]\n", re.S)
if not pattern.search(text):
    sys.exit(f"eco_frozen: {configuration} has no except list under the generator's marker")
entries = "".join(f'  "{name}",\n' for name in sorted(names))
text = pattern.sub(lambda _: marker + "except = [\n" + entries + "]\n", text)
with open(configuration, "w") as handle:
    handle.write(text)
print(f"ECO frozen except list of {configuration}: {len(names)} removed cells")
