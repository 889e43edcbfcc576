"""Output port of a netlist turned into a wire"""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source} declares no output {port}")
    open(target, "w").write(text)
    print(f"{target}: {port} is a wire")


if __name__ == "__main__":
    main()
