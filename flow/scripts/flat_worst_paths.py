# Worst flat path of each kind, from the flat run's reports, into runs/f1_worst_paths.rst
import sys,re,glob,os
out=["F1: worst flat path of each kind","================================","",
"Written by flow/scripts/flat_worst_paths.py from the flat run's path reports (build/flat/<mode>_<corner>/paths_<kind>.rpt,",
"run F1): for each kind the path with the least slack among those reported,",
"with its slack in ps, start and end.",""]
for r in ["func_SS","func_FF","shift_SS","shift_FF","capture_SS","capture_FF"]:
    out += [r, "-"*len(r), "", "::", ""]
    for f in sorted(glob.glob(f"build/flat/{r}/paths_*.rpt")):
        kind=os.path.basename(f)[6:-4]
        best=None; st=en=None
        for line in open(f):
            m=re.match(r"Startpoint: (\S+)",line)
            if m: st=m.group(1)
            m=re.match(r"Endpoint: (\S+)",line)
            if m: en=m.group(1)
            m=re.match(r"\s*(-?[0-9.]+)\s+slack \(",line)
            if m:
                v=float(m.group(1))
                if best is None or v<best[0]: best=(v,st,en)
        if best: out.append(f"    {kind:30s} {best[0]:9.2f}  {best[1]} -> {best[2]}")
        else: out.append(f"    {kind:30s} {'none':>9s}")
    out.append("")
open("runs/f1_worst_paths.rst","w").write("\n".join(out))
