//! Fault grading of the whole block: classes, expected responses and coverage.

use std::collections::{BTreeMap, HashMap, HashSet};
use std::fs::File;
use std::io::{BufRead, BufReader, BufWriter, Write};
use std::sync::atomic::{AtomicUsize, Ordering};
use std::sync::Mutex;
use std::time::Instant;

use crate::merge::{observed, read_block_patterns, read_level_patterns, split_partition};
use crate::model::{self, InRole, Level, OutRole};
use crate::sat::{prove, Cones, Mode, Proof};
use crate::sim::{block_inputs, differ, fault_sim, simulate, Propagator, V, X};
use crate::{fail, Args};

#[derive(Clone, Copy, PartialEq, Eq, Debug)]
pub enum Class {
    Dt(u32),
    Dc,
    UdTie,
    UdUnused,
    UdRedundant,
    AuMacro,
    AuHeld,
    Nd,
}

impl Class {
    pub fn label(&self) -> &'static str {
        match self {
            Class::Dt(_) => "DT",
            Class::Dc => "DC",
            Class::UdTie => "UD-tie",
            Class::UdUnused => "UD-unused",
            Class::UdRedundant => "UD-redundant",
            Class::AuMacro => "AU-macro",
            Class::AuHeld => "AU-held",
            Class::Nd => "ND",
        }
    }
}

const LABELS: [&str; 8] = [
    "DT",
    "DC",
    "UD-tie",
    "UD-unused",
    "UD-redundant",
    "AU-macro",
    "AU-held",
    "ND",
];

/// Every pin fault of a level: (site index, site value if modelled, stuck value)
fn all_faults(level: &Level) -> Vec<(usize, Option<u32>, bool)> {
    let mut list = Vec::with_capacity(level.sites.len() * 2);
    for (index, site) in level.sites.iter().enumerate() {
        list.push((index, site.node, false));
        list.push((index, site.node, true));
    }
    list
}

fn single(level: &Level, values: &[Option<bool>]) -> Vec<V> {
    (0..level.n_inputs)
        .map(|i| match values[i] {
            Some(b) => V::from_bool(b),
            None => X,
        })
        .collect()
}

/// Classes known without patterns: flags of the site, constants from tie
/// cells, and the chain test's faults on the scan enables and resets.
pub fn structural(level: &Level, faults: &[(usize, Option<u32>, bool)]) -> Vec<Option<Class>> {
    let mut classes = vec![None; faults.len()];
    let unknown = vec![None; level.n_inputs];
    let constants = simulate(level, &single(level, &unknown));
    for (f, &(s, node, stuck)) in faults.iter().enumerate() {
        let site = &level.sites[s];
        classes[f] = if site.has("unused") || site.has("unconnected") {
            Some(Class::UdUnused)
        } else if site.has("clock") {
            Some(Class::Dc)
        } else if site.has("clock-macro") {
            Some(Class::AuMacro)
        } else if site.tie() == Some(stuck) {
            Some(Class::UdTie)
        } else if site.has("scan") {
            Some(Class::Dc)
        } else if let Some(v) = node {
            let c = constants[v as usize];
            let tied = if stuck { c.one & 1 != 0 } else { c.zero & 1 != 0 };
            if tied {
                Some(Class::UdTie)
            } else {
                None
            }
        } else {
            fail(&format!(
                "{}: pin {} {} is neither modelled nor classified",
                level.name, site.instance, site.pin
            ))
        };
    }

    // Shift: every chain flop's scan enable and reset and every clock gate's
    // test enable must stay 1; a fault that forces one of them to 0 stops the
    // chain test's flush.
    let shift: Vec<Option<bool>> = level
        .inputs
        .iter()
        .map(|i| if i.role == InRole::Held { i.shift } else { None })
        .collect();
    let good = simulate(level, &single(level, &shift));
    let mut is_critical = vec![false; level.n_values()];
    for (v, instance, pin) in &level.critical {
        if good[*v as usize].one & 1 == 0 {
            fail(&format!(
                "{}: {instance}/{pin} is not 1 in shift with the state unknown",
                level.name
            ));
        }
        is_critical[*v as usize] = true;
    }
    let mut in_cone = vec![false; level.n_values()];
    let mut stack: Vec<u32> = level.critical.iter().map(|c| c.0).collect();
    while let Some(v) = stack.pop() {
        if in_cone[v as usize] {
            continue;
        }
        in_cone[v as usize] = true;
        if level.is_node(v) {
            for &e in level.fanin_of(v) {
                stack.push(e >> 1);
            }
        }
    }
    let mut prop = Propagator::new(level);
    for (f, &(_, node, stuck)) in faults.iter().enumerate() {
        let Some(v) = node else { continue };
        if classes[f].is_some() || !in_cone[v as usize] {
            continue;
        }
        prop.run(level, &good, v, stuck, 1);
        if prop
            .changed
            .iter()
            .any(|&c| is_critical[c as usize] && prop.value(&good, c).zero & 1 != 0)
        {
            classes[f] = Some(Class::Dc);
        }
    }
    classes
}

pub struct Variants {
    pub test: Vec<Mode>,
    pub held: Vec<Mode>,
    pub full: Vec<Mode>,
    pub seen_test: Vec<bool>,
    pub seen_all: Vec<bool>,
}

pub fn variants(level: &Level) -> Variants {
    let mode = |role: InRole, capture: Option<bool>, macro_free: bool, all_free: bool| -> Mode {
        if all_free {
            return Mode::Free;
        }
        match role {
            InRole::Pi | InRole::Flop | InRole::PartOut => Mode::Free,
            InRole::Held => Mode::Fixed(capture.unwrap()),
            InRole::Xin => Mode::Unknown,
            InRole::MacroOut => {
                if macro_free {
                    Mode::Free
                } else {
                    Mode::Unknown
                }
            }
        }
    };
    Variants {
        test: level.inputs.iter().map(|i| mode(i.role, i.capture, false, false)).collect(),
        held: level.inputs.iter().map(|i| mode(i.role, i.capture, true, false)).collect(),
        full: level.inputs.iter().map(|i| mode(i.role, i.capture, true, true)).collect(),
        seen_test: observed(level, true, false),
        seen_all: observed(level, true, true),
    }
}

/// Class of a fault that the patterns leave undetected, by SAT on the level
/// model: detectable as tested (ND), only with the macros' pins free
/// (AU-macro), only with the held ports free (AU-held), or never.
fn prove_class(
    level: &Level,
    vars: &Variants,
    site: u32,
    stuck: bool,
    cones: &mut Cones,
    prop: &mut Propagator,
) -> Class {
    let (proof, pattern) = prove(level, site, stuck, &vars.test, &vars.seen_test, cones);
    if proof == Proof::Detectable {
        let pattern = pattern.unwrap();
        let good = simulate(level, &single(level, &pattern));
        prop.run(level, &good, site, stuck, 1);
        let seen = prop
            .changed
            .iter()
            .any(|&v| vars.seen_test[v as usize] && differ(good[v as usize], prop.value(&good, v)) & 1 != 0);
        if !seen {
            fail(&format!(
                "{}: the SAT pattern for site value {site} stuck at {} does not detect it in simulation",
                level.name, stuck as u8
            ));
        }
        return Class::Nd;
    }
    let (proof, _) = prove(level, site, stuck, &vars.held, &vars.seen_all, cones);
    if proof == Proof::Detectable {
        return Class::AuMacro;
    }
    let (proof, _) = prove(level, site, stuck, &vars.full, &vars.seen_all, cones);
    match proof {
        Proof::NoPath => Class::UdUnused,
        Proof::Undetectable => Class::UdRedundant,
        Proof::Detectable => Class::AuHeld,
    }
}

fn prove_all(level: &Level, targets: &[(u32, bool)], threads: usize) -> Vec<Class> {
    let vars = variants(level);
    let next = AtomicUsize::new(0);
    let results: Mutex<Vec<(usize, Class)>> = Mutex::new(Vec::new());
    std::thread::scope(|scope| {
        for _ in 0..threads {
            scope.spawn(|| {
                let mut cones = Cones::new(level);
                let mut prop = Propagator::new(level);
                let mut local = Vec::new();
                loop {
                    let k = next.fetch_add(1, Ordering::Relaxed);
                    if k >= targets.len() {
                        break;
                    }
                    let (site, stuck) = targets[k];
                    local.push((k, prove_class(level, &vars, site, stuck, &mut cones, &mut prop)));
                }
                results.lock().unwrap().extend(local);
            });
        }
    });
    let mut classes = vec![Class::Nd; targets.len()];
    for (k, c) in results.into_inner().unwrap() {
        classes[k] = c;
    }
    classes
}

struct Graded {
    faults: Vec<(usize, Option<u32>, bool)>,
    classes: Vec<Class>,
    /// The class came from patterns or a proof, not from the site alone
    proven: Vec<bool>,
}

fn grade_level(level: &Level, patterns: &[Vec<u8>], threads: usize, log: &mut Vec<String>) -> Graded {
    let started = Instant::now();
    let faults = all_faults(level);
    let pre = structural(level, &faults);
    let sim: Vec<(u32, bool)> = faults
        .iter()
        .map(|&(_, n, stuck)| (n.unwrap_or(0), stuck))
        .collect();
    let skip: Vec<bool> = pre.iter().map(|c| c.is_some()).collect();
    let part_in = level.outputs.iter().any(|o| o.role == OutRole::PartIn);
    let detected = fault_sim(level, patterns, &sim, &skip, &observed(level, part_in, false), threads);
    let simulated = started.elapsed().as_secs_f64();
    let targets: Vec<usize> = (0..faults.len())
        .filter(|&f| pre[f].is_none() && detected[f].is_none())
        .collect();
    let proven_classes = prove_all(
        level,
        &targets.iter().map(|&f| sim[f]).collect::<Vec<_>>(),
        threads,
    );
    let mut classes: Vec<Class> = (0..faults.len())
        .map(|f| match (pre[f], detected[f]) {
            (Some(c), _) => c,
            (None, Some(p)) => Class::Dt(p),
            (None, None) => Class::Nd,
        })
        .collect();
    for (k, &f) in targets.iter().enumerate() {
        classes[f] = proven_classes[k];
    }
    let proven = pre.iter().map(|c| c.is_none()).collect();
    log.push(format!(
        "{}: {} patterns, {} faults, simulated in {simulated:.1} s, {} proofs in {:.1} s",
        level.name,
        patterns.len(),
        faults.len(),
        targets.len(),
        started.elapsed().as_secs_f64() - simulated
    ));
    Graded {
        faults,
        classes,
        proven,
    }
}

fn read_chain_map(path: &str) -> BTreeMap<usize, Vec<String>> {
    let file = File::open(path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    let mut chains: BTreeMap<usize, Vec<(usize, String)>> = BTreeMap::new();
    for line in BufReader::new(file).lines() {
        let line = line.unwrap();
        if line.starts_with('#') || line.trim().is_empty() {
            continue;
        }
        let f: Vec<&str> = line.split_whitespace().collect();
        if f.len() != 4 {
            fail(&format!("{path}: cannot read {line:?}"));
        }
        let chain: usize = f[0].parse().unwrap_or_else(|_| fail(&format!("{path}: {line:?}")));
        let position: usize = f[1].parse().unwrap_or_else(|_| fail(&format!("{path}: {line:?}")));
        chains.entry(chain).or_default().push((position, f[2].to_string()));
    }
    chains
        .into_iter()
        .map(|(c, mut entries)| {
            entries.sort();
            for (k, (position, _)) in entries.iter().enumerate() {
                if *position != k + 1 {
                    fail(&format!("{path}: chain {c} has no position {}", k + 1));
                }
            }
            (c, entries.into_iter().map(|(_, n)| n).collect())
        })
        .collect()
}

/// Every flop of the block on exactly one chain of the map, and every flop
/// of the map in the block
fn check_chains(block: &Level, chains: &BTreeMap<usize, Vec<String>>) -> Vec<Vec<usize>> {
    let mut seen: HashMap<&str, usize> = HashMap::new();
    let mut positions = Vec::new();
    for (c, names) in chains {
        let mut list = Vec::new();
        for name in names {
            if let Some(previous) = seen.insert(name.as_str(), *c) {
                fail(&format!("flop {name} is on chains {previous} and {c}"));
            }
            match block.input_index.get(name) {
                Some(&i) if block.inputs[i].role == InRole::Flop => list.push(i),
                _ => fail(&format!("chain {c}: {name} is no flop of the block")),
            }
        }
        positions.push(list);
    }
    let off: Vec<&str> = block
        .inputs
        .iter()
        .filter(|i| i.role == InRole::Flop && !seen.contains_key(i.name.as_str()))
        .map(|i| i.name.as_str())
        .collect();
    if !off.is_empty() {
        fail(&format!(
            "{} flops are on no chain of the chain map, first {}",
            off.len(),
            off[0]
        ));
    }
    // The chains the model writer traced in the netlist, in the same order
    for (c, links) in &block.chains {
        let traced: Vec<&str> = links.iter().filter(|l| l.kind == "flop").map(|l| l.name.as_str()).collect();
        let inverted = links.iter().filter(|l| l.kind == "flop" && l.detail == "1").count();
        let mapped: Vec<&str> = chains.get(c).map(|v| v.iter().map(|s| s.as_str()).collect()).unwrap_or_default();
        if traced != mapped {
            fail(&format!("chain {c}: the netlist's order differs from the chain map"));
        }
        if inverted > 0 {
            fail(&format!("chain {c}: {inverted} flops sit behind an inverting scan path, which the load format does not carry"));
        }
    }
    positions
}

fn bit(v: V, k: usize) -> char {
    if (v.one >> k) & 1 != 0 {
        '1'
    } else if (v.zero >> k) & 1 != 0 {
        '0'
    } else {
        'X'
    }
}

fn write_patterns(
    path: &str,
    block: &Level,
    patterns: &[Vec<u8>],
    chains: &BTreeMap<usize, Vec<String>>,
    positions: &[Vec<usize>],
    source: &str,
) -> (usize, usize) {
    let file = File::create(path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    let mut out = BufWriter::new(file);
    let pis: Vec<usize> = (0..block.n_inputs)
        .filter(|&i| block.inputs[i].role == InRole::Pi)
        .collect();
    let pos: Vec<&model::Output> = block.outputs.iter().filter(|o| o.role == OutRole::Po).collect();
    let mut next_of: HashMap<&str, u32> = HashMap::new();
    for o in &block.outputs {
        if o.role == OutRole::Next {
            next_of.insert(o.name.as_str(), o.value);
        }
    }
    writeln!(out, "# Scan patterns of mfi_top, capture with test_mode 1, test_scan_en 0, rst_n and presetn 1").unwrap();
    writeln!(out, "# written by mfi_atpg grade (tools/atpg) from {source}").unwrap();
    writeln!(out, "chains {}", chains.len()).unwrap();
    for (c, names) in chains {
        writeln!(out, "chain {c} {}", names.len()).unwrap();
    }
    writeln!(out, "inputs {}", pis.len()).unwrap();
    for (k, &i) in pis.iter().enumerate() {
        writeln!(out, "input {k} {}", block.inputs[i].name).unwrap();
    }
    writeln!(out, "outputs {}", pos.len()).unwrap();
    for (k, o) in pos.iter().enumerate() {
        writeln!(out, "output {k} {}", o.name).unwrap();
    }
    let mut masked_unload = 0;
    let mut masked_expect = 0;
    let mut start = 0;
    while start < patterns.len() {
        let (inputs, _) = block_inputs(block, patterns, start);
        let good = simulate(block, &inputs);
        for k in 0..(patterns.len() - start).min(64) {
            let p = &patterns[start + k];
            writeln!(out, "pattern {}", start + k).unwrap();
            for ((c, names), list) in chains.iter().zip(positions) {
                let bits: String = list
                    .iter()
                    .map(|&i| match p[i] {
                        0 => '0',
                        1 => '1',
                        _ => fail(&format!("pattern {}: flop {} has no value", start + k, block.inputs[i].name)),
                    })
                    .collect();
                debug_assert_eq!(bits.len(), names.len());
                writeln!(out, "load {c} {bits}").unwrap();
            }
            let force: String = pis
                .iter()
                .map(|&i| match p[i] {
                    0 => '0',
                    1 => '1',
                    _ => fail(&format!("pattern {}: input {} has no value", start + k, block.inputs[i].name)),
                })
                .collect();
            writeln!(out, "force {force}").unwrap();
            let expect: String = pos.iter().map(|o| bit(good[o.value as usize], k)).collect();
            masked_expect += expect.chars().filter(|&c| c == 'X').count();
            writeln!(out, "expect {expect}").unwrap();
            for (c, names) in chains {
                let bits: String = names
                    .iter()
                    .map(|n| bit(good[next_of[n.as_str()] as usize], k))
                    .collect();
                masked_unload += bits.chars().filter(|&c| c == 'X').count();
                writeln!(out, "unload {c} {bits}").unwrap();
            }
            writeln!(out, "end").unwrap();
        }
        start += 64;
    }
    (masked_unload, masked_expect)
}

#[derive(Default, Clone)]
struct Tally {
    counts: [usize; 8],
}

impl Tally {
    fn add(&mut self, c: Class) {
        let k = LABELS.iter().position(|l| *l == c.label()).unwrap();
        self.counts[k] += 1;
    }
    fn total(&self) -> usize {
        self.counts.iter().sum()
    }
    fn detected(&self) -> usize {
        self.counts[0] + self.counts[1]
    }
    fn undetectable(&self) -> usize {
        self.counts[2] + self.counts[3] + self.counts[4]
    }
    fn test_coverage(&self) -> f64 {
        100.0 * self.detected() as f64 / (self.total() - self.undetectable()) as f64
    }
    fn fault_coverage(&self) -> f64 {
        100.0 * self.detected() as f64 / self.total() as f64
    }
}

fn tally_table(rows: &[(String, Tally)]) -> String {
    let mut s = String::new();
    s.push_str(&format!("{:<16}", "scope"));
    s.push_str(&format!("{:>9}", "faults"));
    for l in LABELS {
        s.push_str(&format!("{:>13}", l));
    }
    s.push_str(&format!("{:>10}{:>10}\n", "test cov", "fault cov"));
    for (name, t) in rows {
        s.push_str(&format!("{name:<16}{:>9}", t.total()));
        for c in t.counts {
            s.push_str(&format!("{c:>13}"));
        }
        s.push_str(&format!(
            "{:>9.2}%{:>9.2}%\n",
            t.test_coverage(),
            t.fault_coverage()
        ));
    }
    s
}

/// Design unit of an instance: its first hierarchical name, or the register
/// it belongs to
fn unit_of_name(name: &str) -> Option<String> {
    let inner = match split_partition(name) {
        Some((_, inner)) => inner,
        None => name,
    };
    let first = inner.split('.').next().unwrap();
    let strip = |s: &str| -> String {
        let mut out = String::new();
        let mut depth = 0;
        for ch in s.chars() {
            match ch {
                '[' => depth += 1,
                ']' => depth -= 1,
                _ if depth == 0 => out.push(ch),
                _ => {}
            }
        }
        out.split('$').next().unwrap().to_string()
    };
    if inner.contains('.') {
        return Some(strip(first));
    }
    if inner.contains('$') {
        return Some(strip(inner));
    }
    None
}

/// Unit of an unnamed cell: the unit of the registers, macros or ports its
/// output reaches first
fn unit_by_cone(level: &Level, owners: &HashMap<u32, String>, site: u32) -> String {
    let mut counts: HashMap<String, usize> = HashMap::new();
    let mut seen = HashSet::new();
    let mut frontier = vec![site];
    let mut visited = 0;
    while !frontier.is_empty() && counts.is_empty() && visited < 20000 {
        let mut next = Vec::new();
        for v in frontier {
            if let Some(owner) = owners.get(&v) {
                *counts.entry(owner.clone()).or_default() += 1;
            }
            for &u in level.users(v) {
                if seen.insert(u) {
                    visited += 1;
                    next.push(u);
                }
            }
        }
        frontier = next;
    }
    counts
        .into_iter()
        .max_by(|a, b| a.1.cmp(&b.1).then(b.0.cmp(&a.0)))
        .map(|(u, _)| u)
        .unwrap_or_else(|| "(no register reached)".to_string())
}

pub fn run(args: &Args) {
    let threads = args.threads();
    let started = Instant::now();
    let models = args.get("models");
    let out_dir = args.get("out");
    let part = model::load(models, "mfi_part");
    let top = model::load(models, "mfi_top");
    let block = model::load(models, "block");
    let chains = read_chain_map(args.get("chain-map"));
    let positions = check_chains(&block, &chains);
    let patterns = read_block_patterns(args.get("patterns"), &block);
    let part_patterns = read_level_patterns(args.get("part"), &part);
    let top_patterns = read_level_patterns(args.get("top"), &top);
    for (p, pattern) in patterns.iter().enumerate() {
        for (i, input) in block.inputs.iter().enumerate() {
            if matches!(input.role, InRole::Pi | InRole::Flop) && pattern[i] > 1 {
                fail(&format!("pattern {p}: {} has no value", input.name));
            }
        }
    }
    let mut log = vec![format!(
        "models and patterns read in {:.1} s",
        started.elapsed().as_secs_f64()
    )];

    // Each level with its own patterns; their proofs serve the block
    let part_graded = grade_level(&part, &part_patterns, threads, &mut log);
    eprintln!("mfi_atpg: grade: {}", log.last().unwrap());
    let top_graded = grade_level(&top, &top_patterns, threads, &mut log);
    eprintln!("mfi_atpg: grade: {}", log.last().unwrap());

    // The block with the merged patterns
    let t0 = Instant::now();
    let faults = all_faults(&block);
    let pre = structural(&block, &faults);
    let sim: Vec<(u32, bool)> = faults.iter().map(|&(_, n, s)| (n.unwrap_or(0), s)).collect();
    let skip: Vec<bool> = pre.iter().map(|c| c.is_some()).collect();
    let detected = fault_sim(&block, &patterns, &sim, &skip, &observed(&block, false, false), threads);
    log.push(format!(
        "block: {} patterns, {} faults, simulated in {:.1} s",
        patterns.len(),
        faults.len(),
        t0.elapsed().as_secs_f64()
    ));
    eprintln!("mfi_atpg: grade: {}", log.last().unwrap());

    let key = |level: &Level, g: &Graded| -> HashMap<(String, String, bool), usize> {
        g.faults
            .iter()
            .enumerate()
            .map(|(k, &(s, _, stuck))| {
                ((level.sites[s].instance.clone(), level.sites[s].pin.clone(), stuck), k)
            })
            .collect()
    };
    let part_keys = key(&part, &part_graded);
    let top_keys = key(&top, &top_graded);
    let mut classes = vec![Class::Nd; faults.len()];
    let mut late_part = Vec::new();
    let mut late_top = Vec::new();
    for (f, &(s, _, stuck)) in faults.iter().enumerate() {
        if let Some(c) = pre[f] {
            classes[f] = c;
            continue;
        }
        if let Some(p) = detected[f] {
            classes[f] = Class::Dt(p);
            continue;
        }
        let site = &block.sites[s];
        let (level, graded, k) = match split_partition(&site.instance) {
            Some((_, inner)) => (
                0,
                &part_graded,
                part_keys[&(inner.to_string(), site.pin.clone(), stuck)],
            ),
            None => (
                1,
                &top_graded,
                top_keys[&(site.instance.clone(), site.pin.clone(), stuck)],
            ),
        };
        classes[f] = match graded.classes[k] {
            Class::Dt(_) => Class::Nd,
            c if graded.proven[k] => c,
            _ => {
                let value = graded.faults[k].1.unwrap_or_else(|| {
                    fail(&format!("{} {}: modelled in the block only", site.instance, site.pin))
                });
                if level == 0 {
                    late_part.push((f, value, stuck));
                } else {
                    late_top.push((f, value, stuck));
                }
                Class::Nd
            }
        };
    }
    for (level, late) in [(&part, &late_part), (&top, &late_top)] {
        if late.is_empty() {
            continue;
        }
        let proven = prove_all(level, &late.iter().map(|&(_, v, s)| (v, s)).collect::<Vec<_>>(), threads);
        for (k, &(f, _, _)) in late.iter().enumerate() {
            classes[f] = proven[k];
        }
    }
    log.push(format!(
        "block: classified in {:.1} s ({} faults proved on the level models afterwards)",
        t0.elapsed().as_secs_f64(),
        late_part.len() + late_top.len()
    ));
    eprintln!("mfi_atpg: grade: {}", log.last().unwrap());

    // Expected responses
    std::fs::create_dir_all(out_dir).unwrap_or_else(|e| fail(&format!("{out_dir}: {e}")));
    let source = args.get("patterns");
    let (masked_unload, masked_expect) = write_patterns(
        &format!("{out_dir}/patterns.txt"),
        &block,
        &patterns,
        &chains,
        &positions,
        source,
    );

    // Fault list
    {
        let path = format!("{out_dir}/faults.txt");
        let file = File::create(&path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
        let mut out = BufWriter::new(file);
        for (f, &(s, _, stuck)) in faults.iter().enumerate() {
            let site = &block.sites[s];
            let last = match classes[f] {
                Class::Dt(p) => p.to_string(),
                _ => "-".to_string(),
            };
            writeln!(
                out,
                "{} {} {} {} {last}",
                site.instance,
                site.pin,
                stuck as u8,
                classes[f].label()
            )
            .unwrap();
        }
    }

    // Coverage by scope
    let mut scopes: BTreeMap<String, Tally> = BTreeMap::new();
    let mut whole = Tally::default();
    for (f, &(s, _, _)) in faults.iter().enumerate() {
        let scope = match split_partition(&block.sites[s].instance) {
            Some((n, _)) => format!("u_part{n}"),
            None => "top's own".to_string(),
        };
        scopes.entry(scope).or_default().add(classes[f]);
        whole.add(classes[f]);
    }
    let level_tally = |g: &Graded| -> Tally {
        let mut t = Tally::default();
        for &c in &g.classes {
            t.add(c);
        }
        t
    };
    let part_tally = level_tally(&part_graded);
    let top_tally = level_tally(&top_graded);

    // Causes of the misses by design unit
    let mut owners: HashMap<u32, String> = HashMap::new();
    for o in &block.outputs {
        let owner = match o.role {
            OutRole::Next => o.name.clone(),
            OutRole::MacroIn => o.name.split('/').take(o.name.matches('/').count()).collect::<Vec<_>>().join("/"),
            OutRole::Po => "(output ports)".to_string(),
            _ => continue,
        };
        let unit = unit_of_name(&owner).unwrap_or(owner.clone());
        let unit = match split_partition(&owner) {
            Some(_) => format!("mfi_part {unit}"),
            None if owner.starts_with('(') => owner.clone(),
            None => format!("mfi_top {unit}"),
        };
        owners.insert(o.value, unit);
    }
    let mut by_unit: BTreeMap<String, [usize; 4]> = BTreeMap::new();
    let column = |c: Class| -> Option<usize> {
        match c {
            Class::AuMacro => Some(0),
            Class::AuHeld => Some(1),
            Class::Nd => Some(2),
            Class::UdRedundant => Some(3),
            _ => None,
        }
    };
    for (f, &(s, node, _)) in faults.iter().enumerate() {
        let Some(col) = column(classes[f]) else { continue };
        let site = &block.sites[s];
        let unit = match unit_of_name(&site.instance) {
            Some(u) => {
                if split_partition(&site.instance).is_some() {
                    format!("mfi_part {u}")
                } else {
                    format!("mfi_top {u}")
                }
            }
            None => match node {
                Some(v) => unit_by_cone(&block, &owners, v),
                None => "(clock tree)".to_string(),
            },
        };
        by_unit.entry(unit).or_default()[col] += 1;
    }
    let mut units: Vec<(String, [usize; 4])> = by_unit.into_iter().collect();
    units.sort_by(|a, b| b.1.iter().sum::<usize>().cmp(&a.1.iter().sum::<usize>()));

    let longest = chains.values().map(|c| c.len()).max().unwrap_or(0);
    let n = patterns.len();
    let cycles = (n + 1) * (longest + 1) + 2 * longest;
    let time_ms = cycles as f64 * 40e-6;
    let coverage = whole.test_coverage();

    let mut report = String::new();
    report.push_str("# Stuck-at coverage of mfi_top; written by mfi_atpg grade (tools/atpg)\n");
    report.push_str(&format!("# patterns: {source}\n\n"));
    report.push_str("Whole block with the merged patterns\n\n");
    let mut rows = vec![("whole block".to_string(), whole.clone())];
    for (name, t) in &scopes {
        rows.push((name.clone(), t.clone()));
    }
    report.push_str(&tally_table(&rows));
    report.push_str("\nEach level with its own patterns (partition inputs observed at the top's boundary)\n\n");
    report.push_str(&tally_table(&[
        (format!("mfi_part ({})", part_patterns.len()), part_tally),
        (format!("mfi_top ({})", top_patterns.len()), top_tally),
    ]));
    report.push_str("\nTest coverage = (DT + DC) / (faults - UD-tie - UD-unused - UD-redundant)\n");
    report.push_str("Fault coverage = (DT + DC) / faults\n");
    report.push_str("DC is counted only with the chain test applied first and simulated.\n\n");
    report.push_str(&format!("Patterns: {n} (chain test not counted)\n"));
    report.push_str(&format!("Longest chain: {longest} flops\n"));
    report.push_str(&format!(
        "Test cycles = (patterns + 1) x (longest chain + 1) + 2 x longest chain for the chain test = {cycles}\n"
    ));
    report.push_str(&format!("Test time at 25 MHz: {time_ms:.2} ms\n"));
    report.push_str(&format!(
        "Masked bits: {masked_unload} of the unloads, {masked_expect} of the output strobes\n\n"
    ));
    report.push_str("Faults not detected, by design unit (AU-macro, AU-held, ND, UD-redundant)\n\n");
    report.push_str(&format!(
        "{:<48}{:>10}{:>10}{:>10}{:>14}\n",
        "unit", "AU-macro", "AU-held", "ND", "UD-redundant"
    ));
    for (unit, c) in units.iter().take(40) {
        report.push_str(&format!(
            "{unit:<48}{:>10}{:>10}{:>10}{:>14}\n",
            c[0], c[1], c[2], c[3]
        ));
    }
    if units.len() > 40 {
        report.push_str(&format!("({} more units)\n", units.len() - 40));
    }
    report.push_str("\nRun\n\n");
    for line in &log {
        report.push_str(&format!("{line}\n"));
    }
    let path = format!("{out_dir}/coverage.txt");
    std::fs::write(&path, &report).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    print!("{report}");

    println!("FIGURE atpg_test_coverage {coverage:.2}");
    println!("FIGURE atpg_fault_coverage {:.2}", whole.fault_coverage());
    println!("FIGURE atpg_patterns {n}");
    println!("FIGURE atpg_test_cycles {cycles}");
    println!("FIGURE atpg_test_time_ms {time_ms:.2}");
    for (k, label) in LABELS.iter().enumerate() {
        println!("FIGURE atpg_faults_{} {}", label.to_lowercase().replace('-', "_"), whole.counts[k]);
    }
}
