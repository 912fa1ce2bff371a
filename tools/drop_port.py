"""Copy of a netlist without one output port, for an equivalence proof that leaves it out."""
import re
import sys

port, path = sys.argv[1], sys.argv[2]
text = open(path).read()
name = re.escape(port)

head_end = text.index(");")
head = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*$)" % (name, name), "", text[:head_end])
body = text[head_end:]
body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\s*\n" % name, "", body, flags=re.M)
body = re.sub(r"^\s*assign\s+%s\b[^;]*;\s*\n" % name, "", body, flags=re.M)
body = re.sub(r"\(\s*%s\s*(\[\d+\])?\s*\)" % name, "()", body)
sys.stdout.write(head + body)
