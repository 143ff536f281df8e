#!/usr/bin/env python3
# Bad input for the sample delay count: one more delay cell behind a sample port's buffer

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(?!module\b)(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: plant_sample_delay.py NETLIST PORT OUT")
    source, port, out = sys.argv[1:]
    text = Path(source).read_text()
    buffers = [(cell, name, dict(CONNECTION.findall(body))) for cell, name, body in INSTANCE.findall(text)]
    buffers = [(cell, name, pins) for cell, name, pins in buffers if pins.get("A") == port and cell.startswith("sg13g2_buf_")]
    if len(buffers) != 1:
        sys.exit(f"plant: {len(buffers)} port buffers read {port}, one expected")
    net = buffers[0][2].get("X")
    readers = list(re.finditer(r"\.A\(\s*" + re.escape(net) + r"\s*\)", text))
    if len(readers) != 1:
        sys.exit(f"plant: {len(readers)} cells read {net} on pin A, one expected")
    reader = readers[0]
    text = text[:reader.start()] + ".A(planted_delay_out)" + text[reader.end():]
    cell = f"wire planted_delay_out;\n sg13g2_dlygate4sd3_1 planted_delay (.A({net}), .X(planted_delay_out));\nendmodule"
    text = text.replace("endmodule", cell, 1)
    Path(out).write_text(text)
    print(f"plant: a sg13g2_dlygate4sd3_1 behind {net}, the port buffer's output of {port}")


if __name__ == "__main__":
    main()
