#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_port.py
# Copy of a netlist without one output port
# ----------------------------------------------------------------------

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    module = re.search(r"\bmodule\s+hdr_recon\b.*?\bendmodule\b", text, re.S)
    body = module.group(0)

    # The port leaves the header and its declaration; the nets that drove
    # it stay as wires.
    body = re.sub(r"(\(|,)\s*%s\s*(?=,|\))" % re.escape(port), r"\1", body, count=1)
    body = re.sub(r"\(\s*,", "(", body)
    body = re.sub(r",\s*,", ",", body)
    body = re.sub(r",\s*\)", ")", body, count=1)
    body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), r"wire \1%s;" % port, body)
    open(target, "w").write(text[:module.start()] + body + text[module.end():])


if __name__ == "__main__":
    main()
