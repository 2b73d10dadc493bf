import re
import sys

# a copy of the hand-off abstract with one fault of each kind the check looks for
source, target = sys.argv[1:3]
text = open(source).read()
blocks = re.findall(r"  PIN (\S+)\n.*?\n  END \1\n", text, re.S)
pin_text = {name: re.search(r"  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S).group(0)
            for name in blocks}
planted = []

# rst_n ahead of clk
first, second = pin_text["clk"], pin_text["rst_n"]
text = text.replace(first + second, second + first, 1)
planted.append("port order")

# hwrite left out
text = text.replace(pin_text["hwrite"], "", 1)
planted.append("ports present")

# det_flag moved off the east edge into the die
moved = re.sub(r"RECT  (\S+) (\S+) (\S+) (\S+) ;",
               lambda m: f"RECT  {float(m.group(1)) - 50:g} {m.group(2)} {float(m.group(3)) - 50:g} {m.group(4)} ;",
               pin_text["det_flag"])
text = text.replace(pin_text["det_flag"], moved, 1)
planted.append("pin shapes")

# the first VDD feed point 100 um to the east
vdd = re.search(r"  PIN VDD\n.*?\n  END VDD\n", text, re.S).group(0)
shifted = re.sub(r"RECT  (\S+) (\S+) (\S+) (\S+) ;",
                 lambda m: f"RECT  {float(m.group(1)) + 100:g} {m.group(2)} {float(m.group(3)) + 100:g} {m.group(4)} ;",
                 vdd, count=1)
text = text.replace(vdd, shifted, 1)
planted.append("supply pins")

# no gate area on fft_valid
valid = re.search(r"  PIN fft_valid\n.*?\n  END fft_valid\n", text, re.S).group(0)
text = text.replace(valid, re.sub(r"    ANTENNAGATEAREA [^\n]*\n", "", valid), 1)
planted.append("antenna data")

# Metal4 open everywhere
text = re.sub(r"    LAYER Metal4 ;\n(     RECT [^\n]*\n)+", "", text, count=1)
planted.append("obstructions")

open(target, "w").write(text)
print(f"{target}: planted {', '.join(planted)}")
