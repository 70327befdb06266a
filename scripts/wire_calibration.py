"""Wire resistance and capacitance per micron, as the sign-off extraction gives them, by kind
of net: signal nets, leaf clock nets (those that reach a register) and clock nets between
buffers. Run under OpenROAD's Python:

    openroad -python -exit scripts/wire_calibration.py DESIGN.odb CORNER.spef [MIN_UM]

With MIN_UM, signal nets shorter than that are left out, which gives the values of the long nets
that cross the top's slices.
Lengths come from the routed wires in the database, resistance and capacitance from the SPEF
(its total net capacitance, which counts coupling and no pin). The tree stage's wire model in
flow/scripts/cts_pre.tcl is taken from this report.
"""
import odb, sys, re, collections
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
b = db.getChip().getBlock()
dbu = b.getDbUnitsPerMicron()
def wl(w):
    tot=0; vias=0
    it = odb.dbWirePathItr(); it.begin(w); p = odb.dbWirePath()
    while it.getNextPath(p):
        ps = odb.dbWirePathShape()
        while it.getNextShape(ps):
            sh = ps.shape
            if sh.isVia(): vias+=1; continue
            tot += max(sh.getDX(), sh.getDY())/dbu
    return tot, vias
min_length = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0
kinds={}
for n in b.getNets():
    if n.getSigType() in ("POWER","GROUND") or not n.getWire(): continue
    if n.getSigType()!="CLOCK":
        length = wl(n.getWire())
        if length[0] >= min_length:
            kinds[n.getName()] = ("signal", length)
        continue
    leaf = any((not it.getMTerm().getMaster().getName().startswith(('BUF','ICG','INV','CKINV'))) and it.isInputSignal() for it in n.getITerms())
    kinds[n.getName()] = ('leaf' if leaf else 'branch', wl(n.getWire()))
# SPEF
names={}; cur=None; sec=None
R=collections.Counter(); C={}
for l in open(sys.argv[2]):
    if l.startswith('*NAME_MAP'): sec='map'; continue
    if sec=='map':
        if l.startswith('*') and ' ' in l and not l.startswith('*D_NET') and not l.startswith('*PORTS') and not l.startswith('*POWER') and not l.startswith('*GROUND'):
            i,nm=l.split(None,1); names[i]=nm.strip().replace('\\','')
            continue
        elif l.strip()=='' : continue
        else: sec=None
    if l.startswith('*D_NET'):
        t=l.split(); cur=names.get(t[1],t[1]); C[cur]=float(t[2])*1e3; sec='d'; continue
    if l.startswith('*RES'): sec='res'; continue
    if l.startswith('*END'): sec=None; continue
    if sec=='res':
        t=l.split()
        if len(t)==4: R[cur]+=float(t[3])
agg=collections.defaultdict(lambda:[0,0,0,0])
for nm,(k,(L,v)) in kinds.items():
    key=nm.replace('\\','')
    if key not in C: continue
    a=agg[k]; a[0]+=L; a[1]+=R[key]; a[2]+=C[key]; a[3]+=1
if not agg or any(v[0] <= 0 for v in agg.values()):
    sys.exit("wire_calibration: no routed net matched the SPEF")
for k,(L,r,c,n) in sorted(agg.items()):
    print(f"{k}: nets {n} wire {L:.0f} um  R {r/L:.2f} ohm/um  C {c/L:.3f} fF/um (total net C incl. coupling, no pins)")
