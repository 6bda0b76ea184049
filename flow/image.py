import os
import re
import struct
import sys
import zlib

# every placed cell is drawn in the colour of its unit, cells that synthesis
# flattened out of their unit in grey, and the outline in black
units = {
    "u_sample_reg": (230, 25, 75),
    "u_edge_finder": (60, 180, 75),
    "u_crossing_timer": (255, 200, 25),
    "u_cdr_loop": (67, 99, 216),
    "u_elastic_buffer": (245, 130, 49),
    "u_config": (145, 30, 180),
    "u_status": (70, 200, 200),
    "u_lag_product_row": (240, 50, 230),
    "u_acq_stage": (150, 200, 12),
}
grey = (200, 200, 200)
width_px = 1200

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

sizes = {}
for flavour in ("L", "R", "SL"):
    macro = None
    with open(f"{lef_dir}asap7sc7p5t_28_{flavour}_1x_220121a.lef") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
scale = width_px / (die[2] - die[0])
height_px = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * width_px for _ in range(height_px)]

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)"
for name, master, x, y, orient in re.findall(pattern, components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    colour = grey
    for unit, unit_colour in units.items():
        if name.startswith(unit + "."):
            colour = unit_colour
    left = int(int(x) * scale)
    right = max(left + 1, int((int(x) + width * units_per_um) * scale))
    bottom = int(int(y) * scale)
    top = max(bottom + 1, int((int(y) + height * units_per_um) * scale))
    for row in range(bottom, min(top, height_px)):
        line = pixels[height_px - 1 - row]
        for column in range(left, min(right, width_px)):
            line[column] = colour

for column in range(width_px):
    pixels[0][column] = pixels[-1][column] = (0, 0, 0)
for line in pixels:
    line[0] = line[-1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_file, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
