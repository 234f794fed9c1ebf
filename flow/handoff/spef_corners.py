# SPEF for each corner from one extraction

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write one SPEF per corner from the extraction of the final database")
parser.add_argument("--spef", required=True, help="extracted SPEF of the final database")
parser.add_argument("--rules", required=True, help="extraction rules that made it")
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Stop unless the rules hold exactly one extraction corner
# OpenRCX lists one density model per process corner after DensityRate.
with open(arguments.rules) as handle:
    rules = handle.read()
rate = re.search(r"^DensityRate\s+(\d+)", rules, re.M)
models = re.findall(r"^DensityModel\s+(\d+)", rules, re.M)
if not rate or int(rate.group(1)) != 1 or len(models) != 1:
    sys.exit(f"spef_corners: {arguments.rules} does not hold exactly one extraction corner "
             f"(DensityRate {rate.group(1) if rate else 'missing'}, {len(models)} density models)")
print(f"spef_corners: {arguments.rules} holds one extraction corner, so every corner gets the same RC")

with open(arguments.spef) as handle:
    first = handle.readline()
    body = handle.read()
if not first.startswith("*SPEF"):
    sys.exit(f"spef_corners: {arguments.spef} does not begin with *SPEF")
nets = body.count("\n*D_NET ")
for corner in arguments.corners:
    path = f"{arguments.out}/{arguments.design}_{corner}.spef"
    with open(path, "w") as handle:
        handle.write(first)
        handle.write(f"// Corner {corner}, copied from the extraction of the final database with "
                     f"{arguments.rules.split('/')[-1]}, which holds one RC corner for every timing corner\n")
        handle.write(body)
    print(f"spef_corners: wrote {path} with {nets} nets")
