// Update and rejection tests

#include <algorithm>
#include <set>
#include <sstream>

#include "check.hpp"

namespace kptest {

namespace {

std::vector<kpref::Address> probe_keys(std::mt19937_64& random, const kpref::Prefix& prefix) {
    kpref::Address last = last_inside(prefix);
    std::vector<kpref::Address> keys = {prefix.address, last};
    if (prefix.length > 0) {
        keys.push_back(step(prefix.address, -1));
        keys.push_back(step(last, 1));
    }
    for (int index = 0; index < 6; ++index) keys.push_back(random_inside(random, prefix));

    // neighbours that share the parent chunk
    int outer = std::max(0, (prefix.length - 1) / 4 * 4 - 4);
    kpref::Prefix region{kpref::mask(prefix.address, outer), outer};
    for (int index = 0; index < 2; ++index) keys.push_back(random_inside(random, region));
    return keys;
}

long sweep(const kpref::Table& reference, const kingpost::Images& images, uint64_t seed, bool plant,
           std::string& first) {
    std::vector<kpref::Route> routes = reference.routes();
    long bad = 0;
    for (int v6 = 0; v6 < 2; ++v6) {
        KeySource source(routes, v6 != 0, seed + static_cast<uint64_t>(v6));
        for (int index = 0; index < 5000; ++index) {
            kpref::Address address = source.next();
            kingpost::Result want = expected(reference.lookup(address));
            if (plant && index == 0) want.prefix_len ^= 1;
            kingpost::Result got = kingpost::walk(images, to_key(address));
            if (!same_result(want, got) && bad++ == 0)
                first = describe(address) + " want " + describe(want) + " got " + describe(got);
        }
    }
    return bad;
}

// Stage entries and SRAM words that a lookup can reach, decoded from the
// memory plan without the model's decoder
struct Reach {
    std::vector<uint8_t> stage = std::vector<uint8_t>(kingpost::kStages * kingpost::kStageEntries, 0);
    std::vector<std::pair<uint32_t, uint32_t>> sram;
};

int popcount(uint64_t value) {
    int count = 0;
    for (; value; value &= value - 1) ++count;
    return count;
}

Reach reach(const kingpost::Images& images) {
    Reach result;
    std::vector<int> pending;
    auto visit = [&](int stage, int address) {
        if (stage < 0 || stage >= kingpost::kStages || address < 0 || address >= kingpost::kStageEntries) return;
        int index = stage * kingpost::kStageEntries + address;
        if (!result.stage[index]) {
            result.stage[index] = 1;
            pending.push_back(index);
        }
    };
    auto children = [&](uint64_t pointer) {
        int stage = static_cast<int>((pointer >> 13) & 15);
        int base = static_cast<int>((pointer >> 1) & 0xfff);
        int count = popcount((pointer >> 17) & 0xffff);
        for (int offset = 0; offset < count; ++offset) visit(stage, base + offset);
    };

    for (uint32_t entry : images.direct)
        if ((entry >> 17) & 1) visit(static_cast<int>((entry >> 13) & 15), static_cast<int>((entry >> 1) & 0xfff));
    if ((images.root[0] >> 35) & 1) children(images.root[0]);

    while (!pending.empty()) {
        int index = pending.back();
        pending.pop_back();
        int stage = index / kingpost::kStageEntries;
        int address = index % kingpost::kStageEntries;
        uint64_t entry = images.stage[stage][address];
        if ((entry >> 35) & 1) {
            if (!((entry >> 33) & 1) && address > 0) result.stage[index - 1] = 1;
            children(entry);
        } else if (((entry >> 34) & 3) == 1) {
            uint32_t base = static_cast<uint32_t>((entry >> 15) & 0x7ffff);
            uint32_t size = 1u << (((entry >> 11) & 15) + 1);
            result.sram.push_back({base, base + size});
        }
    }
    return result;
}

bool in_ranges(const std::vector<std::pair<uint32_t, uint32_t>>& ranges, uint32_t address) {
    for (const auto& range : ranges)
        if (address >= range.first && address < range.second) return true;
    return false;
}

// Ranges of before that after no longer holds
std::vector<std::pair<uint32_t, uint32_t>> released(const std::vector<std::pair<uint32_t, uint32_t>>& before,
                                                    const std::vector<std::pair<uint32_t, uint32_t>>& after) {
    std::vector<std::pair<uint32_t, uint32_t>> pieces = before;
    for (const auto& cut : after) {
        std::vector<std::pair<uint32_t, uint32_t>> next;
        for (const auto& piece : pieces) {
            if (cut.second <= piece.first || cut.first >= piece.second) {
                next.push_back(piece);
                continue;
            }
            if (piece.first < cut.first) next.push_back({piece.first, cut.first});
            if (cut.second < piece.second) next.push_back({cut.second, piece.second});
        }
        pieces = next;
    }
    return pieces;
}

// Expect a build error that leaves the table exactly as it was
void expect_refused(Harness& harness, const std::string& name, kingpost::Table& table,
                    const std::function<void()>& change) {
    kingpost::Images before = table.images();
    std::vector<std::string> routes_before = route_texts(table.routes());
    std::string outcome = "no error";
    bool refused = false;
    try {
        change();
    } catch (const kingpost::BuildError& error) {
        refused = true;
        outcome = std::string("error '") + error.what() + "'";
    }
    bool untouched = same_images(before, table.images()) && routes_before == route_texts(table.routes());
    harness.check(name, refused && untouched, outcome + (untouched ? ", table untouched" : ", table changed"));
}

}  // namespace

void test_updates(Harness& harness, Pair& pair, const std::string& storm) {
    if (!pair.loaded) throw std::runtime_error(pair.name + " tables did not load");
    std::string name = "update." + storm.substr(0, storm.find('.'));
    std::vector<kpref::Update> updates = kpref::read_updates(harness.options().cases + "/" + storm);
    if (harness.options().updates >= 0 && updates.size() > static_cast<std::size_t>(harness.options().updates))
        updates.resize(static_cast<std::size_t>(harness.options().updates));

    kingpost::Table table = pair.table;
    kingpost::Images live = pair.images;
    kpref::Table reference = pair.reference;
    std::mt19937_64 random(0x7570);

    long writes = 0;
    long walks = 0;
    long most = 0;
    long heavy = 0;
    long publishes = 0;
    long refused = 0;
    long mixed = 0;
    long unfinished = 0;
    long image_bad = 0;
    long sweep_bad = 0;
    long reused = 0;
    long fences = 0;
    bool planted = false;
    std::string first_reused;
    std::set<std::string> refused_prefixes;
    std::set<uint32_t> run_words;
    long deferred = 0;

    // space released by earlier updates and not yet fenced
    std::vector<uint8_t> unfenced(kingpost::kStages * kingpost::kStageEntries, 0);
    std::vector<std::pair<uint32_t, uint32_t>> unfenced_sram;
    Reach reachable = reach(live);
    std::string first_refused;
    std::string first_mixed;
    std::string first_unfinished;
    std::string first_sweep;

    for (std::size_t number = 0; number < updates.size(); ++number) {
        const kpref::Update& update = updates[number];
        const kpref::Prefix& prefix = update.route.prefix;
        std::vector<kpref::Address> probes = probe_keys(random, prefix);

        // answers before and after the change
        std::vector<kingpost::Result> before;
        std::vector<kingpost::Result> after;
        for (const kpref::Address& probe : probes) before.push_back(expected(reference.lookup(probe)));
        uint32_t old_next_hop = 0;
        bool existed = reference.find(prefix, old_next_hop);
        if (update.remove && !existed) {
            if (!refused_prefixes.count(kpref::format_prefix(prefix)))
                throw std::runtime_error("storm deletes a missing route " + kpref::format_prefix(prefix));
            continue;
        }
        if (update.remove) {
            reference.erase(prefix);
        } else {
            reference.insert(update.route);
        }
        for (const kpref::Address& probe : probes) after.push_back(expected(reference.lookup(probe)));

        // plan the writes
        kingpost::Update change;
        change.kind = update.remove ? kingpost::Update::kRemove : kingpost::Update::kAdd;
        change.route = to_route(update.route);
        if (harness.planted("refuse") && number == 0) change.route.prefix.len = prefix.address.v6 ? 81 : 33;
        std::vector<kingpost::TableWrite> batch;
        try {
            batch = table.update(change);
        } catch (const kingpost::BuildError& error) {
            refused_prefixes.insert(kpref::format_prefix(prefix));
            if (refused++ == 0)
                first_refused = std::string(update.remove ? "del " : "add ") + kpref::format_prefix(prefix) + ": " + error.what();
            if (existed) reference.insert(kpref::Route{prefix, old_next_hop});
            else reference.erase(prefix);
            continue;
        }

        // Drop the last lookup-visible write of one update that changes an
        // answer, so the final state keeps the old route, or reverse the
        // batch, so the publish lands ahead of the chunks it points to.
        bool changes = false;
        for (std::size_t index = 0; index < probes.size(); ++index)
            changes = changes || !same_result(before[index], after[index]);
        if (harness.planted("reorder") && !planted && changes && batch.size() > 2) {
            std::reverse(batch.begin(), batch.end());
            planted = true;
        }
        if (harness.planted("update") && !planted) {
            for (std::size_t index = batch.size(); changes && index-- > 0;) {
                if (batch[index].target != kingpost::kTargetFence) {
                    batch.erase(batch.begin() + static_cast<long>(index));
                    planted = true;
                    break;
                }
            }
        }

        // apply write by write and probe every state
        most = std::max(most, static_cast<long>(batch.size()));
        std::size_t last_publish = batch.size();
        for (std::size_t index = 0; index < batch.size(); ++index)
            if (batch[index].publish) last_publish = index;
        bool fenced_after_publish = false;
        if (batch.size() > 8192 && heavy++ < 5)
            harness.progress("%s: update %zu (%s %s) takes %zu writes", name.c_str(), number + 1,
                             update.remove ? "del" : "add", kpref::format_prefix(prefix).c_str(), batch.size());
        for (std::size_t position = 0; position < batch.size(); ++position) {
            const kingpost::TableWrite& write = batch[position];

            // clear the released space at each fence
            if (write.target == kingpost::kTargetFence && !harness.planted("fence")) {
                ++fences;
                std::fill(unfenced.begin(), unfenced.end(), 0);
                unfenced_sram.clear();
                if (last_publish == batch.size() || position > last_publish) fenced_after_publish = true;
            }
            bool reuse = false;
            if (write.target >= kingpost::kTargetStage0 && write.target < kingpost::kTargetStage0 + kingpost::kStages &&
                write.addr < static_cast<uint32_t>(kingpost::kStageEntries))
                reuse = unfenced[(write.target - kingpost::kTargetStage0) * kingpost::kStageEntries + write.addr] != 0;
            if (write.target == kingpost::kTargetSram) reuse = in_ranges(unfenced_sram, write.addr);
            if (reuse && reused++ == 0)
                first_reused = "update " + std::to_string(number + 1) + " writes target " +
                               std::to_string(write.target) + " address " + std::to_string(write.addr);

            kingpost::apply(live, write);
            ++writes;
            if (write.publish) ++publishes;

            // A lookup reads at most one SRAM word, so inside a run of SRAM
            // writes to distinct words each probe can only step from one
            // answer to another once. Probe at the end of such a run.
            if (write.target == kingpost::kTargetSram) {
                run_words.insert(write.addr);
                const kingpost::TableWrite* next = position + 1 < batch.size() ? &batch[position + 1] : nullptr;
                if (next && next->target == kingpost::kTargetSram && !run_words.count(next->addr)) {
                    ++deferred;
                    continue;
                }
            }
            run_words.clear();

            for (std::size_t index = 0; index < probes.size(); ++index) {
                kingpost::Result got = kingpost::walk(live, to_key(probes[index]));
                ++walks;
                if (same_result(got, before[index]) || same_result(got, after[index])) continue;
                if (mixed++ == 0)
                    first_mixed = "update " + std::to_string(number + 1) + " write " + std::to_string(writes) +
                                  " key " + describe(probes[index]) + " got " + describe(got) + ", old " +
                                  describe(before[index]) + ", new " + describe(after[index]);
            }
        }

        // release the space this update left behind
        Reach now = reach(live);
        if (!fenced_after_publish) {
            for (std::size_t index = 0; index < now.stage.size(); ++index)
                if (reachable.stage[index] && !now.stage[index]) unfenced[index] = 1;
            for (const auto& range : released(reachable.sram, now.sram)) unfenced_sram.push_back(range);
        }
        reachable = std::move(now);

        for (std::size_t index = 0; index < probes.size(); ++index) {
            kingpost::Result got = kingpost::walk(live, to_key(probes[index]));
            if (!same_result(got, after[index]) && unfinished++ == 0)
                first_unfinished = "update " + std::to_string(number + 1) + " key " + describe(probes[index]) +
                                   " got " + describe(got) + ", new " + describe(after[index]);
        }

        // compare the whole table now and then
        if ((number + 1) % 1000 == 0 || number + 1 == updates.size()) {
            kingpost::Images own = table.images();
            if (harness.planted("images")) own.direct[1] ^= 1;
            if (!same_images(live, own)) ++image_bad;
            sweep_bad += sweep(reference, live, 0x5e00 + number, harness.planted("sweep"), first_sweep);
            harness.progress("%s: %zu of %zu updates, %ld writes, %ld probe walks, %ld off", name.c_str(),
                             number + 1, updates.size(), writes, walks, mixed + unfinished + sweep_bad);
        }
    }

    std::string totals = std::to_string(updates.size()) + " updates, " + std::to_string(writes) + " writes (" +
                         std::to_string(most) + " at most, " + std::to_string(publishes) + " publishing), " +
                         std::to_string(walks) + " probe walks, " + std::to_string(deferred) +
                         " SRAM writes probed at the end of their run";
    harness.check(name + ".planned", refused == 0,
                  std::to_string(refused) + " updates refused" + (first_refused.empty() ? "" : ": " + first_refused));
    harness.check(name + ".every_write", mixed == 0,
                  totals + ", " + std::to_string(mixed) + " answers neither old nor new" +
                      (first_mixed.empty() ? "" : ": " + first_mixed));
    harness.check(name + ".final", unfinished == 0,
                  std::to_string(unfinished) + " probes without the new answer" +
                      (first_unfinished.empty() ? "" : ": " + first_unfinished));
    // the largest rebuild must fit the reserve that load keeps
    kingpost::CapacityReport report = table.capacity();
    std::string peaks;
    bool inside = report.sram_peak_rebuild <= report.sram_reserve;
    for (int stage = 0; stage < kingpost::kStages; ++stage) {
        const kingpost::StageUsage& usage = report.stages[stage];
        int reserve = harness.planted("rebuild") ? 0 : usage.reserve;
        peaks += " " + std::to_string(usage.peak_rebuild);
        if (usage.peak_rebuild > reserve) inside = false;
    }
    harness.check(name + ".rebuild", inside,
                  "largest rebuild per stage" + peaks + ", SRAM " + std::to_string(report.sram_peak_rebuild) +
                      ", reserve " + std::to_string(report.stages[0].reserve) + " entries and " +
                      std::to_string(report.sram_reserve) + " words");
    harness.check(name + ".reuse", reused == 0,
                  std::to_string(fences) + " fences, " + std::to_string(reused) +
                      " writes into released space before a fence" + (first_reused.empty() ? "" : ": " + first_reused));
    harness.check(name + ".images", image_bad == 0,
                  "replayed images differ from the table's own at " + std::to_string(image_bad) + " checkpoints");
    harness.check(name + ".sweep", sweep_bad == 0,
                  std::to_string(sweep_bad) + " sweep keys differ from the reference" +
                      (first_sweep.empty() ? "" : ": " + first_sweep));
}

void test_rejection(Harness& harness, Pair& pair) {
    if (!pair.loaded) throw std::runtime_error(pair.name + " tables did not load");
    kingpost::Table table = pair.table;
    std::vector<kingpost::Route> base = pair.table.routes();
    bool plant = harness.planted("reject");

    // IPv6 longer than /80
    int length = plant ? 80 : 81;
    kpref::Prefix long_prefix{kpref::parse_address("2001:db8:1234:5678:9a80::"), length};
    kingpost::Route long_route = to_route(kpref::Route{long_prefix, 77});
    expect_refused(harness, "reject.v6_81.add", table, [&] { table.add(long_route); });
    kingpost::Table fresh = pair.table;
    expect_refused(harness, "reject.v6_81.load", fresh, [&] {
        std::vector<kingpost::Route> routes = base;
        routes.push_back(long_route);
        fresh.load(routes);
    });
    {
        std::vector<kingpost::Route> routes = base;
        routes.push_back(long_route);
        bool refused = false;
        try {
            kingpost::build(routes);
        } catch (const kingpost::BuildError&) {
            refused = true;
        }
        harness.check("reject.v6_81.build", refused, refused ? "build() refused the long prefix" : "build() accepted the long prefix");
    }

    // IPv4 longer than /32
    kingpost::Route v4_long = to_route(kpref::Route{kpref::Prefix{kpref::parse_address("10.9.8.7"), 32}, 5});
    v4_long.prefix.len = plant ? 32 : 33;
    expect_refused(harness, "reject.v4_33.add", table, [&] { table.add(v4_long); });

    // malformed text
    const char* lines[] = {
        "2001:db8:1234:5678:9a80::/81 7", "10.0.0.0/8", "10.0.0.0/33 1", "10.0.0/8 1", "10.0.0.1/8 1",
        "10.0.0.0/8 65536", "10.0.0.0/8 x1", "2001:db8::g/32 1", "2001:db8:::/32 1", "1.2.3.4.5/32 1",
        "10.0.0.0/8 1\n10.0.0.0/8 2", "10.0.0.0/-8 1", "10.0.0.0 8 1",
    };
    int accepted = 0;
    std::string which;
    for (const char* line : lines) {
        std::string text = std::string("10.1.0.0/16 4\n") + line + "\n192.168.0.0/16 5\n";
        if (plant && line == lines[1]) text = "10.1.0.0/16 4\n";
        std::istringstream input(text);
        try {
            kingpost::read_routes(input, "malformed");
            ++accepted;
            which += std::string(" '") + line + "'";
        } catch (const kingpost::BuildError&) {
        }
    }
    harness.check("reject.malformed", accepted == 0,
                  std::to_string(sizeof lines / sizeof lines[0]) + " bad route lines, " + std::to_string(accepted) +
                      " accepted" + which);
    {
        std::istringstream input(plant ? "add 10.0.0.0/8 1\ndel 10.0.0.0/8\n" : "add 10.0.0.0/8 1\nmove 10.0.0.0/8 2\n");
        bool refused = false;
        try {
            kingpost::read_updates(input, "malformed");
        } catch (const kingpost::BuildError&) {
            refused = true;
        }
        harness.check("reject.malformed_update", refused, refused ? "unknown verb refused" : "unknown verb accepted");
    }

    // a table that does not fit the stages
    std::vector<kingpost::Route> lone;
    for (uint32_t region = 0; region < 30000; ++region) {
        uint32_t value = ((region * 2u + 0x100u) << 16) | ((region * 2654435761u) & 0xffff);
        kpref::Address address;
        address.high = static_cast<uint64_t>(value) << 32;
        lone.push_back(to_route(kpref::Route{kpref::Prefix{address, 32}, region & 0xffff}));
    }
    if (plant) lone.resize(10);
    expect_refused(harness, "reject.stages_full", table, [&] { table.load(lone); });

    // tails that do not fit the SRAM, added one /64 at a time
    bool refused = false;
    int added = 0;
    for (int index = 0; index < 12 && !refused; ++index) {
        kpref::Address address = kpref::parse_address("2001:db8:ffff::abcd:0:0:0");
        address.high |= static_cast<uint64_t>(index);
        kpref::Prefix tail_prefix{plant ? kpref::mask(address, 64) : address, plant ? 64 : 80};
        kingpost::Route tail = to_route(kpref::Route{tail_prefix, static_cast<uint32_t>(index + 1)});
        kingpost::Images before = table.images();
        try {
            table.add(tail);
            ++added;
        } catch (const kingpost::BuildError& error) {
            refused = true;
            bool untouched = same_images(before, table.images());
            harness.check("reject.sram_full", untouched && added > 0,
                          std::to_string(added) + " new tails fitted, then error '" + error.what() + "'" +
                              (untouched ? ", table untouched" : ", table changed"));
        }
    }
    if (!refused)
        harness.check("reject.sram_full", false, std::to_string(added) + " new tails accepted without an error");
}

}  // namespace kptest
