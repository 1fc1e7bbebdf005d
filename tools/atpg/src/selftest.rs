//! Cross-check of the grader's simulator against quaigh's own fault
//! simulation, on two-valued random patterns

use quaigh::sim::{simulate_comb_with_faults, Fault};

use crate::merge::{faults, observed};
use crate::model::{self, OutRole};
use crate::sim::{differ, simulate, Propagator, V};
use crate::{fail, Args};

pub fn run(args: &Args) {
    let level = model::load(args.get("models"), args.get("level"));
    let count: usize = args.get("faults").parse().unwrap_or_else(|_| fail("--faults takes a number"));
    let file = std::fs::File::open(format!("{}/{}.bench", args.get("models"), args.get("level"))).unwrap();
    let network = quaigh::io::read_bench(file).unwrap();
    let list = faults(&level);
    let seen = observed(&level, true, true);
    let mut state = 0x2545_f491_4f6c_dd1du64;
    let mut random = move || {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        state
    };
    let mut prop = Propagator::new(&level);
    let mut mismatches = 0;
    let mut detections = 0;
    for trial in 0..count {
        let pattern: Vec<bool> = (0..level.n_inputs).map(|_| random() & 1 == 1).collect();
        let (_, site, stuck) = list[(random() as usize) % list.len()];
        let inputs: Vec<V> = pattern.iter().map(|&b| V::from_bool(b)).collect();
        let good = simulate(&level, &inputs);
        prop.run(&level, &good, site, stuck, 1);
        let ours = prop
            .changed
            .iter()
            .any(|&v| seen[v as usize] && differ(good[v as usize], prop.value(&good, v)) & 1 != 0);
        let gate = site as usize - level.n_inputs;
        let reference_good = simulate_comb_with_faults(&network, &pattern, &vec![]);
        let reference_bad = simulate_comb_with_faults(
            &network,
            &pattern,
            &vec![Fault::OutputStuckAtFault { gate, value: stuck }],
        );
        let theirs = level.outputs.iter().enumerate().any(|(k, o)| {
            o.role != OutRole::ScanOut && reference_good[k] != reference_bad[k]
        });
        for (k, o) in level.outputs.iter().enumerate() {
            let mine = good[o.value as usize];
            let expected = V::from_bool(reference_good[k]);
            if mine != expected {
                fail(&format!("trial {trial}: good value of output {} differs from quaigh's", o.name));
            }
        }
        detections += theirs as usize;
        if ours != theirs {
            mismatches += 1;
            eprintln!("trial {trial}: site value {site} stuck at {}: grader {ours}, quaigh {theirs}", stuck as u8);
        }
    }
    println!("selftest {}: {count} faults on random patterns, {detections} detected, {mismatches} disagreements with quaigh", level.name);
    if mismatches > 0 {
        std::process::exit(1);
    }
}

/// Which patterns of a level detect one fault, with the unknown inputs
/// unknown and with them at the generator's values
pub fn probe(args: &Args) {
    use crate::merge::{read_patterns, from_generator};
    use crate::model::InRole;
    use crate::sim::fault_sim;
    let level = model::load(args.get("models"), args.get("level"));
    let instance = args.get("instance");
    let pin = args.get("pin");
    let stuck = args.get("stuck") == "1";
    let site = level
        .sites
        .iter()
        .find(|s| s.instance == instance && s.pin == pin)
        .unwrap_or_else(|| fail("no such site"));
    let node = site.node.unwrap_or_else(|| fail("site is not modelled"));
    let raw = read_patterns(args.get("patterns"));
    let unknown: Vec<Vec<u8>> = raw.iter().map(|b| from_generator(&level, b)).collect();
    let filled: Vec<Vec<u8>> = raw
        .iter()
        .map(|b| {
            let mut p = from_generator(&level, b);
            for (i, input) in level.inputs.iter().enumerate() {
                if matches!(input.role, InRole::Xin | InRole::MacroOut) {
                    p[i] = b[input.generator.unwrap()] as u8;
                }
            }
            p
        })
        .collect();
    let part_in = level.outputs.iter().any(|o| o.role == OutRole::PartIn);
    for (name, set) in [("unknown", &unknown), ("generator values", &filled)] {
        let d = fault_sim(&level, set, &[(node, stuck)], &[false], &observed(&level, part_in, false), 1);
        println!("{name}: first detecting pattern {:?}", d[0]);
    }
}

/// The grader's proofs against quaigh's own miter of the whole network, on
/// faults that 64 random patterns leave undetected, every input free and
/// every output observed
pub fn proofs(args: &Args) {
    use crate::sat::{prove, Cones, Mode, Proof};
    use quaigh::equiv::{difference, prove as quaigh_prove};
    use quaigh::{Gate, Signal};

    let level = model::load(args.get("models"), args.get("level"));
    let count: usize = args.get("faults").parse().unwrap_or_else(|_| fail("--faults takes a number"));
    let file = std::fs::File::open(format!("{}/{}.bench", args.get("models"), args.get("level"))).unwrap();
    let network = quaigh::io::read_bench(file).unwrap();
    let list = faults(&level);
    let mut seen = vec![false; level.n_values()];
    for o in &level.outputs {
        seen[o.value as usize] = true;
    }
    let mut state = 0x9e37_79b9_7f4a_7c15u64;
    let mut random = move || {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        state
    };
    let inputs: Vec<V> = (0..level.n_inputs)
        .map(|_| {
            let r = random();
            V { one: r, zero: !r }
        })
        .collect();
    let good = simulate(&level, &inputs);
    let mut prop = Propagator::new(&level);
    let mut candidates = Vec::new();
    for &(_, site, stuck) in &list {
        prop.run(&level, &good, site, stuck, !0);
        let hit = prop
            .changed
            .iter()
            .any(|&v| seen[v as usize] && differ(good[v as usize], prop.value(&good, v)) != 0);
        if !hit {
            candidates.push((site, stuck));
        }
    }
    let modes = vec![Mode::Free; level.n_inputs];
    let mut cones = Cones::new(&level);
    let mut agree = [0usize; 2];
    let mut disagreements = 0;
    // Half of the sample from each of the grader's verdicts
    let mut verdicts: [Vec<(u32, bool)>; 2] = [Vec::new(), Vec::new()];
    for &(site, stuck) in &candidates {
        let (proof, _) = prove(&level, site, stuck, &modes, &seen, &mut cones);
        verdicts[(proof == Proof::Detectable) as usize].push((site, stuck));
    }
    let mut sample = Vec::new();
    for list in &verdicts {
        let step = (list.len() / (count / 2).max(1)).max(1);
        sample.extend(list.iter().step_by(step).take(count / 2).map(|&(s, v)| (s, v)));
    }
    for &(site, stuck) in &sample {
        let (ours, _) = prove(&level, site, stuck, &modes, &seen, &mut cones);
        let ours = ours == Proof::Detectable;
        let gate = site as usize - level.n_inputs;
        let mut faulty = network.clone();
        faulty.replace(gate, Gate::Buf(Signal::from(stuck)));
        let mut diff = difference(&network, &faulty);
        diff.make_canonical();
        diff.cleanup();
        let theirs = quaigh_prove(&diff).is_some();
        if ours == theirs {
            agree[ours as usize] += 1;
        } else {
            disagreements += 1;
            eprintln!("site value {site} stuck at {}: grader {ours}, quaigh {theirs}", stuck as u8);
        }
    }
    println!(
        "proofs {}: {} faults left by 64 random patterns; sampled: {} undetectable and {} detectable in both, {disagreements} disagreements",
        level.name,
        candidates.len(),
        agree[0],
        agree[1]
    );
    if disagreements > 0 {
        std::process::exit(1);
    }
}
