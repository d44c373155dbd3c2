import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from nopal_model import fixed, modem  # noqa: E402

out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
for count in (1, 2):
    tables = modem.pulse_table(count)
    if count == 1:
        tables.append(tables[0] * 0)
    lines = [f"{int(fixed.to_unsigned(tables[1][f], 16)):04x}{int(fixed.to_unsigned(tables[0][f], 16)):04x}" for f in range(modem.FFT_SIZE)]
    (out / f"expected_{count}.hex").write_text("\n".join(lines) + "\n")
