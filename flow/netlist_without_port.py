#!/usr/bin/env python3
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
header_end = text.index(";")
header = re.sub(r"(\(\s*|,\s*)%s\s*(?=[,)])" % re.escape(port), lambda found: found.group(1) if "(" in found.group(1) else "", text[:header_end], count=1)
header = re.sub(r"\(\s*,", "(", header)
# the output becomes a wire, unless the netlist declares that wire already
declared = re.search(r"^\s*wire(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), text[header_end:], re.M)
replacement = "" if declared else r"\1wire\2 %s;" % port
body = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), replacement, text[header_end:], count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("port %s not found in %s" % (port, source))
open(target, "w").write(header + body)
