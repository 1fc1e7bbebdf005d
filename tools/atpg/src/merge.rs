//! Whole-block patterns from the partition's and the top's own patterns.
//!
//! A block pattern loads one partition pattern into all four partitions and
//! one top pattern into the top. The two disagree only on the registers at
//! the boundary: the top registers that drive partition inputs and the
//! partition registers that drive partition outputs. Each of these takes the
//! value that the level reading it asked for. Faults that the levels detect
//! and the merged set loses are then added back with patterns in which one
//! level's pattern holds every boundary register.

use std::collections::HashMap;
use std::fs::File;
use std::io::{BufWriter, Write};
use std::time::Instant;

use crate::model::{self, InRole, Level, OutRole};
use crate::sim::fault_sim;
use crate::{fail, Args};

/// Level pattern from the generator's values: held ports at their capture
/// values, unknown inputs unknown
pub fn from_generator(level: &Level, bits: &[bool]) -> Vec<u8> {
    level
        .inputs
        .iter()
        .map(|input| match input.role {
            InRole::Held => input.capture.unwrap_or_else(|| fail("held input without a value")) as u8,
            InRole::Xin | InRole::MacroOut => 2,
            _ => match input.generator {
                Some(g) => bits.get(g).copied().unwrap_or_else(|| {
                    fail(&format!("{}: generator pattern is too short", level.name))
                }) as u8,
                None => 2,
            },
        })
        .collect()
}

pub fn normalize(level: &Level, pattern: &mut [u8]) {
    for (value, input) in pattern.iter_mut().zip(&level.inputs) {
        match input.role {
            InRole::Held => *value = input.capture.unwrap() as u8,
            InRole::Xin | InRole::MacroOut => *value = 2,
            _ => {}
        }
    }
}

pub fn read_patterns(path: &str) -> Vec<Vec<bool>> {
    let file = File::open(path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    let patterns = quaigh::io::read_patterns(file)
        .unwrap_or_else(|e| fail(&format!("{path}: the pattern reader failed: {e}")));
    patterns
        .into_iter()
        .map(|mut steps| {
            if steps.len() != 1 {
                fail(&format!("{path}: a pattern with {} time steps", steps.len()));
            }
            steps.remove(0)
        })
        .collect()
}

pub fn read_level_patterns(path: &str, level: &Level) -> Vec<Vec<u8>> {
    let expected = level.inputs.iter().filter(|i| i.generator.is_some()).count();
    read_patterns(path)
        .iter()
        .map(|bits| {
            if bits.len() != expected {
                fail(&format!(
                    "{path}: pattern of {} bits, the generator model of {} has {expected} inputs",
                    bits.len(),
                    level.name
                ));
            }
            from_generator(level, bits)
        })
        .collect()
}

pub fn read_block_patterns(path: &str, level: &Level) -> Vec<Vec<u8>> {
    read_patterns(path)
        .iter()
        .map(|bits| {
            if bits.len() != level.n_inputs {
                fail(&format!(
                    "{path}: pattern of {} bits, the block model has {} inputs",
                    bits.len(),
                    level.n_inputs
                ));
            }
            let mut p: Vec<u8> = bits.iter().map(|&b| b as u8).collect();
            normalize(level, &mut p);
            p
        })
        .collect()
}

/// Observed values of a level: outputs strobed and registers unloaded, and
/// optionally the partition inputs and macro inputs
pub fn observed(level: &Level, part_in: bool, macro_in: bool) -> Vec<bool> {
    let mut seen = vec![false; level.n_values()];
    for output in &level.outputs {
        let yes = match output.role {
            OutRole::Po | OutRole::Next => true,
            OutRole::PartIn => part_in,
            OutRole::MacroIn => macro_in,
            OutRole::ScanOut => false,
        };
        if yes {
            seen[output.value as usize] = true;
        }
    }
    seen
}

/// Both stuck-at faults of every modelled pin: (site index, site value, stuck value)
pub fn faults(level: &Level) -> Vec<(usize, u32, bool)> {
    let mut list = Vec::new();
    for (index, site) in level.sites.iter().enumerate() {
        if let Some(node) = site.node {
            list.push((index, node, false));
            list.push((index, node, true));
        }
    }
    list
}

/// Where the values of the level patterns go in a block pattern
pub struct Placement {
    part_flops: Vec<(usize, usize)>,
    part_pis: Vec<(usize, usize, bool)>,
    part_outputs: Vec<usize>,
    top_own: Vec<(usize, usize)>,
    top_partitions: Vec<(usize, usize, bool)>,
    block_inputs: usize,
}

fn index(level: &Level, name: &str) -> usize {
    *level.input_index.get(name).unwrap_or_else(|| {
        fail(&format!("{}: no input named {name}", level.name))
    })
}

impl Placement {
    pub fn new(part: &Level, top: &Level, block: &Level) -> Placement {
        let instances: Vec<String> = top
            .inputs
            .iter()
            .filter(|i| i.role == InRole::PartOut)
            .map(|i| i.name.split('/').next().unwrap().to_string())
            .collect::<std::collections::BTreeSet<_>>()
            .into_iter()
            .collect();
        let mut part_flops = Vec::new();
        for (i, input) in part.inputs.iter().enumerate() {
            if input.role == InRole::Flop {
                for inst in &instances {
                    part_flops.push((i, index(block, &format!("{inst}/{}", input.name))));
                }
            }
        }
        let feeds: HashMap<&str, &model::Feed> =
            top.feeds.iter().map(|f| (f.pin.as_str(), f)).collect();
        let mut part_pis = Vec::new();
        for (i, input) in part.inputs.iter().enumerate() {
            if input.role != InRole::Pi {
                continue;
            }
            for inst in &instances {
                let pin = format!("{inst}/{}", input.name);
                match feeds.get(pin.as_str()) {
                    Some(feed) if feed.kind == "flop" => {
                        part_pis.push((i, index(block, &feed.name), feed.parity))
                    }
                    Some(feed) => eprintln!(
                        "mfi_atpg: merge: partition input {pin} is driven by {} {}, not set from the partition patterns",
                        feed.kind, feed.name
                    ),
                    None => fail(&format!("no driver recorded for partition input {pin}")),
                }
            }
        }
        let drivers: HashMap<&str, &model::Feed> =
            part.feeds.iter().map(|f| (f.pin.as_str(), f)).collect();
        let mut top_own = Vec::new();
        let mut top_partitions = Vec::new();
        let mut part_outputs = Vec::new();
        for (i, input) in top.inputs.iter().enumerate() {
            match input.role {
                InRole::Pi | InRole::Flop => top_own.push((i, index(block, &input.name))),
                InRole::PartOut => {
                    let (inst, port) = input.name.split_once('/').unwrap();
                    match drivers.get(port) {
                        Some(feed) if feed.kind == "flop" => {
                            let target = index(block, &format!("{inst}/{}", feed.name));
                            top_partitions.push((i, target, feed.parity));
                            part_outputs.push(target);
                        }
                        _ => eprintln!(
                            "mfi_atpg: merge: partition output {} has no register behind it, not set from the top patterns",
                            input.name
                        ),
                    }
                }
                _ => {}
            }
        }
        Placement {
            part_flops,
            part_pis,
            part_outputs,
            top_own,
            top_partitions,
            block_inputs: block.n_inputs,
        }
    }

    fn part_flops(&self, target: &mut [u8], p: &[u8]) {
        for &(i, b) in &self.part_flops {
            target[b] = p[i];
        }
    }

    fn part_pis(&self, target: &mut [u8], p: &[u8]) {
        for &(i, b, parity) in &self.part_pis {
            target[b] = p[i] ^ parity as u8;
        }
    }

    fn top_all(&self, target: &mut [u8], t: &[u8]) {
        for &(i, b) in &self.top_own {
            target[b] = t[i];
        }
        for &(i, b, parity) in &self.top_partitions {
            target[b] = t[i] ^ parity as u8;
        }
    }

    /// Each boundary register as the level reading it asks
    pub fn merged(&self, block: &Level, p: &[u8], t: &[u8]) -> Vec<u8> {
        let mut target = vec![0u8; self.block_inputs];
        self.part_flops(&mut target, p);
        self.top_all(&mut target, t);
        self.part_pis(&mut target, p);
        normalize(block, &mut target);
        target
    }

    /// Every boundary register from the partition pattern
    pub fn partition_wins(&self, block: &Level, p: &[u8], t: &[u8]) -> Vec<u8> {
        let mut target = vec![0u8; self.block_inputs];
        self.top_all(&mut target, t);
        self.part_flops(&mut target, p);
        self.part_pis(&mut target, p);
        normalize(block, &mut target);
        target
    }

    /// Every boundary register from the top pattern
    pub fn top_wins(&self, block: &Level, p: &[u8], t: &[u8]) -> Vec<u8> {
        let mut target = vec![0u8; self.block_inputs];
        self.part_flops(&mut target, p);
        self.part_pis(&mut target, p);
        self.top_all(&mut target, t);
        normalize(block, &mut target);
        target
    }

    pub fn boundary_registers(&self) -> usize {
        let mut set: std::collections::HashSet<usize> =
            self.part_pis.iter().map(|x| x.1).collect();
        set.extend(self.part_outputs.iter().copied());
        set.len()
    }
}

/// Level fault behind each block fault: (level 0 = partition, 1 = top, fault index)
pub fn level_faults(
    block: &Level,
    block_faults: &[(usize, u32, bool)],
    part: &Level,
    part_faults: &[(usize, u32, bool)],
    top: &Level,
    top_faults: &[(usize, u32, bool)],
) -> Vec<(usize, usize)> {
    let key = |level: &Level, list: &[(usize, u32, bool)]| -> HashMap<(String, String, bool), usize> {
        list.iter()
            .enumerate()
            .map(|(k, &(s, _, stuck))| {
                let site = &level.sites[s];
                ((site.instance.clone(), site.pin.clone(), stuck), k)
            })
            .collect()
    };
    let part_keys = key(part, part_faults);
    let top_keys = key(top, top_faults);
    block_faults
        .iter()
        .map(|&(s, _, stuck)| {
            let site = &block.sites[s];
            let found = match split_partition(&site.instance) {
                Some((_, inner)) => part_keys
                    .get(&(inner.to_string(), site.pin.clone(), stuck))
                    .map(|&k| (0, k)),
                None => top_keys
                    .get(&(site.instance.clone(), site.pin.clone(), stuck))
                    .map(|&k| (1, k)),
            };
            found.unwrap_or_else(|| {
                fail(&format!(
                    "block fault {} {} has no counterpart in the level models",
                    site.instance, site.pin
                ))
            })
        })
        .collect()
}

/// "u_part2/inner" -> (2, "inner")
pub fn split_partition(name: &str) -> Option<(usize, &str)> {
    let (head, inner) = name.split_once('/')?;
    let n = head.strip_prefix("u_part")?.parse().ok()?;
    Some((n, inner))
}

pub fn write_block_patterns(path: &str, patterns: &[Vec<u8>], notes: &[String]) {
    let file = File::create(path).unwrap_or_else(|e| fail(&format!("{path}: {e}")));
    let mut out = BufWriter::new(file);
    writeln!(out, "* Whole-block scan patterns over the inputs of the block model, unknown inputs as 0").unwrap();
    writeln!(out, "* written by mfi_atpg merge (tools/atpg)").unwrap();
    for note in notes {
        writeln!(out, "* {note}").unwrap();
    }
    for (k, p) in patterns.iter().enumerate() {
        let bits: String = p.iter().map(|&b| if b == 1 { '1' } else { '0' }).collect();
        writeln!(out, "{}: {bits}", k + 1).unwrap();
    }
}

pub fn run(args: &Args) {
    let threads = args.threads();
    let models = args.get("models");
    let started = Instant::now();
    let part = model::load(models, "mfi_part");
    let top = model::load(models, "mfi_top");
    let block = model::load(models, "block");
    let part_patterns = read_level_patterns(args.get("part"), &part);
    let top_patterns = read_level_patterns(args.get("top"), &top);
    if part_patterns.is_empty() || top_patterns.is_empty() {
        fail("a level has no patterns");
    }
    let placement = Placement::new(&part, &top, &block);
    eprintln!(
        "mfi_atpg: merge: {} partition and {} top patterns, {} boundary registers, models read in {:.1} s",
        part_patterns.len(),
        top_patterns.len(),
        placement.boundary_registers(),
        started.elapsed().as_secs_f64()
    );

    // What each level's own patterns detect
    let part_faults = faults(&part);
    let top_faults = faults(&top);
    let block_faults = faults(&block);
    let unmodelled = |level: &Level, list: &[(usize, u32, bool)]| -> Vec<bool> {
        list.iter()
            .map(|&(s, _, _)| {
                let site = &level.sites[s];
                site.has("scan") || site.has("unused") || site.has("unconnected")
            })
            .collect()
    };
    let part_detected = fault_sim(
        &part,
        &part_patterns,
        &part_faults.iter().map(|f| (f.1, f.2)).collect::<Vec<_>>(),
        &unmodelled(&part, &part_faults),
        &observed(&part, false, false),
        threads,
    );
    let top_detected = fault_sim(
        &top,
        &top_patterns,
        &top_faults.iter().map(|f| (f.1, f.2)).collect::<Vec<_>>(),
        &unmodelled(&top, &top_faults),
        &observed(&top, true, false),
        threads,
    );
    let count = |d: &[Option<u32>]| d.iter().filter(|x| x.is_some()).count();
    eprintln!(
        "mfi_atpg: merge: partition patterns detect {} of {} partition faults, top patterns {} of {} top faults ({:.1} s)",
        count(&part_detected),
        part_faults.len(),
        count(&top_detected),
        top_faults.len(),
        started.elapsed().as_secs_f64()
    );

    // quaigh 0.0.6 applies only random variants of each SAT pattern (it
    // clears the bit that should keep the pattern itself), so a fault whose
    // variants all miss stays undetected. Its proof is run again here and
    // the pattern kept where it is needed.
    let mut part_patterns = part_patterns;
    let mut top_patterns = top_patterns;
    let mut notes = Vec::new();
    let mut part_detected = part_detected;
    let mut top_detected = top_detected;
    for (level, list, detected, patterns, part_in) in [
        (&part, &part_faults, &mut part_detected, &mut part_patterns, false),
        (&top, &top_faults, &mut top_detected, &mut top_patterns, true),
    ] {
        let known = crate::grade::structural(
            level,
            &list.iter().map(|&(s, v, stuck)| (s, Some(v), stuck)).collect::<Vec<_>>(),
        );
        let targets: Vec<usize> = (0..list.len())
            .filter(|&f| known[f].is_none() && detected[f].is_none())
            .collect();
        let proven = sat_patterns(level, &targets.iter().map(|&f| (list[f].1, list[f].2)).collect::<Vec<_>>(), threads);
        let candidates: Vec<Vec<u8>> = proven.into_iter().flatten().collect();
        let sim: Vec<(u32, bool)> = targets.iter().map(|&f| (list[f].1, list[f].2)).collect();
        let by_candidate = detections_by_pattern(level, &candidates, &sim, &observed(level, part_in, false), threads);
        let selected = greedy_cover(&by_candidate, targets.len());
        let first = patterns.len();
        let mut gained = 0;
        for (k, &c) in selected.iter().enumerate() {
            for &t in &by_candidate[c] {
                if detected[targets[t]].is_none() {
                    detected[targets[t]] = Some((first + k) as u32);
                    gained += 1;
                }
            }
            patterns.push(candidates[c].clone());
        }
        notes.push(format!(
            "{}: {} faults undetected by the generator's patterns, {} with a SAT pattern, {} patterns added for {gained} of them",
            level.name,
            targets.len(),
            candidates.len(),
            selected.len()
        ));
        eprintln!("mfi_atpg: merge: {} ({:.1} s)", notes.last().unwrap(), started.elapsed().as_secs_f64());
    }

    // Merged set on the block
    let n = part_patterns.len().max(top_patterns.len());
    let mut patterns: Vec<Vec<u8>> = (0..n)
        .map(|k| {
            placement.merged(
                &block,
                &part_patterns[k % part_patterns.len()],
                &top_patterns[k % top_patterns.len()],
            )
        })
        .collect();
    notes.push(format!(
        "patterns 1 to {n}: partition pattern k mod {}, top pattern k mod {}, boundary registers as their reader asks",
        part_patterns.len(),
        top_patterns.len()
    ));
    let origin = level_faults(&block, &block_faults, &part, &part_faults, &top, &top_faults);
    let block_sim: Vec<(u32, bool)> = block_faults.iter().map(|f| (f.1, f.2)).collect();
    let skip = unmodelled(&block, &block_faults);
    let detected = fault_sim(&block, &patterns, &block_sim, &skip, &observed(&block, false, false), threads);
    let level_detection = |f: usize| -> Option<u32> {
        let (level, k) = origin[f];
        if level == 0 {
            part_detected[k]
        } else {
            top_detected[k]
        }
    };
    let mut lost: Vec<usize> = (0..block_faults.len())
        .filter(|&f| detected[f].is_none() && level_detection(f).is_some())
        .collect();
    let lost_at_merge = lost.len();
    eprintln!(
        "mfi_atpg: merge: {n} merged patterns detect {} of {} block faults; {} faults that the levels detect are lost ({:.1} s)",
        count(&detected),
        block_faults.len(),
        lost.len(),
        started.elapsed().as_secs_f64()
    );

    // Add back what the merge lost
    let rounds = 3;
    for round in 0..rounds {
        if lost.is_empty() {
            break;
        }
        let mut wanted: Vec<(usize, u32)> = lost
            .iter()
            .map(|&f| (origin[f].0, level_detection(f).unwrap()))
            .collect();
        wanted.sort_unstable();
        wanted.dedup();
        // The last round pairs each level pattern with many of the other
        // level's, for faults that need the other level's state as well
        let pairings = if round + 1 == rounds { 64 } else { 1 };
        let mut candidates: Vec<Vec<u8>> = Vec::new();
        for &(level, k) in &wanted {
            let k = k as usize;
            for pairing in 0..pairings {
                let offset = 1 + 7 * round + 37 * pairing;
                candidates.push(if level == 0 {
                    let t = (k + offset) % top_patterns.len();
                    placement.partition_wins(&block, &part_patterns[k], &top_patterns[t])
                } else {
                    let p = (k + offset) % part_patterns.len();
                    placement.top_wins(&block, &part_patterns[p], &top_patterns[k])
                });
            }
        }
        let lost_sim: Vec<(u32, bool)> = lost.iter().map(|&f| block_sim[f]).collect();
        let by_candidate =
            detections_by_pattern(&block, &candidates, &lost_sim, &observed(&block, false, false), threads);
        let selected = greedy_cover(&by_candidate, lost.len());
        let mut covered = vec![false; lost.len()];
        for &c in &selected {
            for &f in &by_candidate[c] {
                covered[f] = true;
            }
            patterns.push(candidates[c].clone());
        }
        let before = lost.len();
        lost = lost
            .iter()
            .zip(&covered)
            .filter(|(_, c)| !**c)
            .map(|(f, _)| *f)
            .collect();
        notes.push(format!(
            "round {}: {} patterns added back, one level's pattern on every boundary register, for {} of {before} lost faults",
            round + 1,
            selected.len(),
            before - lost.len()
        ));
        eprintln!("mfi_atpg: merge: {}", notes.last().unwrap());
    }
    notes.push(format!(
        "{} patterns in all; {lost_at_merge} faults lost at the merge, {} of them still lost",
        patterns.len(),
        lost.len()
    ));
    eprintln!("mfi_atpg: merge: {} ({:.1} s)", notes.last().unwrap(), started.elapsed().as_secs_f64());
    write_block_patterns(args.get("out"), &patterns, &notes);
    println!("FIGURE atpg_merge_lost {lost_at_merge}");
    println!("FIGURE atpg_merge_still_lost {}", lost.len());
    println!("FIGURE atpg_merged_patterns {}", patterns.len());
}

/// For each pattern, the faults of `faults` it detects (full simulation, no dropping)
fn detections_by_pattern(
    level: &Level,
    patterns: &[Vec<u8>],
    faults: &[(u32, bool)],
    observed_values: &[bool],
    threads: usize,
) -> Vec<Vec<usize>> {
    use crate::sim::{block_inputs, differ, simulate, Propagator};
    use std::sync::atomic::{AtomicUsize, Ordering};
    use std::sync::Mutex;

    let mut result = vec![Vec::new(); patterns.len()];
    let mut props: Vec<Propagator> = (0..threads).map(|_| Propagator::new(level)).collect();
    let mut start = 0;
    while start < patterns.len() {
        let (inputs, valid) = block_inputs(level, patterns, start);
        let good = simulate(level, &inputs);
        let next = AtomicUsize::new(0);
        let found: Mutex<Vec<(usize, u64)>> = Mutex::new(Vec::new());
        std::thread::scope(|scope| {
            for prop in props.iter_mut() {
                let (next, found, good) = (&next, &found, &good);
                scope.spawn(move || {
                    let mut local = Vec::new();
                    loop {
                        let begin = next.fetch_add(256, Ordering::Relaxed);
                        if begin >= faults.len() {
                            break;
                        }
                        for f in begin..(begin + 256).min(faults.len()) {
                            let (site, stuck) = faults[f];
                            prop.run(level, good, site, stuck, valid);
                            let mut mask = 0u64;
                            for &v in &prop.changed {
                                if observed_values[v as usize] {
                                    mask |= differ(good[v as usize], prop.value(good, v));
                                }
                            }
                            if mask & valid != 0 {
                                local.push((f, mask & valid));
                            }
                        }
                    }
                    found.lock().unwrap().extend(local);
                });
            }
        });
        for (f, mask) in found.into_inner().unwrap() {
            let mut m = mask;
            while m != 0 {
                let bit = m.trailing_zeros() as usize;
                result[start + bit].push(f);
                m &= m - 1;
            }
        }
        start += 64;
    }
    result
}

/// Greedy set cover: patterns in order of the most new faults each
fn greedy_cover(by_pattern: &[Vec<usize>], n_faults: usize) -> Vec<usize> {
    let mut covered = vec![false; n_faults];
    let mut selected = Vec::new();
    loop {
        let mut best = None;
        let mut best_count = 0;
        for (p, faults) in by_pattern.iter().enumerate() {
            let c = faults.iter().filter(|&&f| !covered[f]).count();
            if c > best_count {
                best_count = c;
                best = Some(p);
            }
        }
        match best {
            None => break,
            Some(p) => {
                for &f in &by_pattern[p] {
                    covered[f] = true;
                }
                selected.push(p);
            }
        }
    }
    selected
}

/// SAT patterns of faults as tested (held ports fixed, unknown inputs
/// unknown); inputs the proof leaves open are filled at random
fn sat_patterns(level: &Level, targets: &[(u32, bool)], threads: usize) -> Vec<Option<Vec<u8>>> {
    use crate::grade::variants;
    use crate::sat::{prove, Cones, Mode, Proof};
    use std::sync::atomic::{AtomicUsize, Ordering};
    use std::sync::Mutex;

    let vars = variants(level);
    let next = AtomicUsize::new(0);
    let results: Mutex<Vec<(usize, Vec<u8>)>> = Mutex::new(Vec::new());
    std::thread::scope(|scope| {
        for _ in 0..threads {
            let (next, results, vars) = (&next, &results, &vars);
            scope.spawn(move || {
                let mut cones = Cones::new(level);
                let mut local = Vec::new();
                loop {
                    let k = next.fetch_add(1, Ordering::Relaxed);
                    if k >= targets.len() {
                        break;
                    }
                    let (site, stuck) = targets[k];
                    let (proof, pattern) = prove(level, site, stuck, &vars.test, &vars.seen_test, &mut cones);
                    if proof != Proof::Detectable {
                        continue;
                    }
                    let pattern = pattern.unwrap();
                    // Seeded by the fault, so that the fill does not depend on the threads
                    let mut state = 0x853c_49e6_748f_ea9bu64 ^ ((k as u64 + 1) << 20);
                    let filled: Vec<u8> = pattern
                        .iter()
                        .zip(&vars.test)
                        .map(|(value, mode)| match (value, mode) {
                            (Some(b), _) => *b as u8,
                            (None, Mode::Free) => {
                                state ^= state << 13;
                                state ^= state >> 7;
                                state ^= state << 17;
                                (state & 1) as u8
                            }
                            _ => 2,
                        })
                        .collect();
                    local.push((k, filled));
                }
                results.lock().unwrap().extend(local);
            });
        }
    });
    let mut out = vec![None; targets.len()];
    for (k, p) in results.into_inner().unwrap() {
        out[k] = Some(p);
    }
    out
}
