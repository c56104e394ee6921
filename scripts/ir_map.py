"""IR drop map as a PNG from analyze_power_grid voltage files.

Usage: python3 scripts/ir_map.py OUT.png NET LIMIT_MV BEFORE.volt [AFTER.volt]
"""
import sys, zlib, struct
import numpy as np

out, net, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
files = sys.argv[4:]
die_w, die_h, scale = 201.042, 133.920, 3  # pixels per um
W, H = int(die_w * scale) + 1, int(die_h * scale) + 1

def grid(path):
    data = np.genfromtxt(path, delimiter=',', skip_header=1, usecols=(3, 4, 5))
    drop = (0.7 - data[:, 2]) if net == 'VDD' else data[:, 2]
    img = np.full((H, W), np.nan)
    xs = (data[:, 0] * scale).astype(int); ys = ((die_h - data[:, 1]) * scale).astype(int)
    for x, y, d in zip(xs, ys, drop * 1e3):
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                yy, xx = y + dy, x + dx
                if 0 <= yy < H and 0 <= xx < W and not (img[yy, xx] >= d):
                    img[yy, xx] = d
    return img, drop.max() * 1e3

def color(t):
    # blue, green, yellow, red over 0..limit; above the limit dark red
    stops = np.array([[0.0, 40, 60, 200], [0.33, 40, 180, 90], [0.66, 240, 220, 40], [1.0, 220, 40, 30]])
    t = np.clip(t, 0, 1)
    rgb = np.stack([np.interp(t, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], -1)
    return rgb

panels = []
for path in files:
    img, worst = grid(path)
    rgb = color(img / limit)
    band = np.abs(img - 17.5) < 0.25
    rgb[band] = (0, 0, 0)
    rgb[np.isnan(img)] = (235, 235, 235)
    panels.append(rgb.astype(np.uint8))
    print(path, 'worst %.2f mV' % worst)
gap = np.full((H, 12, 3), 255, np.uint8)
bar = np.zeros((H, 24, 3), np.uint8)
for y in range(H):
    bar[y, :] = color(1 - y / (H - 1))
full = np.concatenate([panels[0], gap] + ([panels[1], gap] if len(panels) > 1 else []) + [bar], axis=1)

def png(path, rgb):
    h, w, _ = rgb.shape
    raw = b''.join(b'\x00' + rgb[y].tobytes() for y in range(h))
    def chunk(tag, data):
        return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data) & 0xffffffff)
    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', w, h, 8, 2, 0, 0, 0)) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))
png(out, full)
