import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# first register file mirrored, its pins to the die edge
macro = re.search(r"(fakeregfile_\w+ \+ FIXED \( -?\d+ -?\d+ \) )(N|FN) ;", text)
if macro is None:
    sys.exit("no fixed register file in %s" % source)
mirrored = "FN" if macro.group(2) == "N" else "N"
text = text[:macro.start()] + macro.group(1) + mirrored + " ;" + text[macro.end():]

# first butterfly pin to the south edge
pin = re.search(r"(- butterfly_\w+(?:\[\d+\])? \+ NET [^\n]*\n(?:[^\n]*\n)*?[^\n]*\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)", text)
if pin is None:
    sys.exit("no placed butterfly pin in %s" % source)
text = text[:pin.start()] + pin.group(1) + pin.group(2) + " 0" + pin.group(4) + text[pin.end():]

open(target, "w").write(text)
print("planted: mirrored register file and a butterfly pin on the south edge")
